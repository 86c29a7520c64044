# Supply bump sites of the top, written by flow/menkalinan_pf/floorplan.tcl
# (bumps.toml in the top's build folder) for the die of the committed floorplan.
# Write it again when the die or the M9 straps change.
[power]
sources.VDD = [
  ["M9", 43.329, 4.305],
  ["M9", 43.329, 8.305],
  ["M9", 43.329, 12.305],
  ["M9", 43.329, 16.305],
  ["M9", 43.329, 20.305],
  ["M9", 43.329, 54.305],
  ["M9", 43.329, 58.305],
  ["M9", 43.329, 62.305],
  ["M9", 43.329, 66.305],
  ["M9", 43.329, 70.305],
  ["M9", 43.329, 104.305],
  ["M9", 43.329, 108.305],
  ["M9", 43.329, 112.305],
  ["M9", 43.329, 116.305],
  ["M9", 43.329, 120.305],
  ["M9", 43.329, 154.305],
  ["M9", 43.329, 158.305],
  ["M9", 43.329, 162.305],
  ["M9", 43.329, 166.305],
  ["M9", 43.329, 170.305],
  ["M9", 43.329, 204.305],
  ["M9", 43.329, 208.305],
  ["M9", 43.329, 212.305],
  ["M9", 43.329, 216.305],
  ["M9", 43.329, 220.305],
  ["M9", 43.329, 254.305],
  ["M9", 43.329, 258.305],
  ["M9", 43.329, 262.305],
  ["M9", 43.329, 266.305],
  ["M9", 43.329, 270.305],
  ["M9", 43.329, 304.305],
  ["M9", 43.329, 308.305],
  ["M9", 43.329, 312.305],
  ["M9", 43.329, 316.305],
  ["M9", 43.329, 320.305],
  ["M9", 43.329, 354.305],
  ["M9", 43.329, 358.305],
  ["M9", 43.329, 362.305],
  ["M9", 43.329, 366.305],
  ["M9", 43.329, 370.305],
  ["M9", 43.329, 404.305],
  ["M9", 43.329, 408.305],
  ["M9", 43.329, 412.305],
  ["M9", 43.329, 416.305],
  ["M9", 43.329, 420.305],
  ["M9", 43.329, 454.305],
  ["M9", 43.329, 458.305],
  ["M9", 43.329, 462.305],
  ["M9", 43.329, 466.305],
  ["M9", 43.329, 470.305],
  ["M9", 43.329, 504.305],
  ["M9", 43.329, 508.305],
  ["M9", 43.329, 512.305],
  ["M9", 43.329, 516.305],
  ["M9", 43.329, 520.305],
  ["M9", 91.329, 29.305],
  ["M9", 91.329, 33.305],
  ["M9", 91.329, 37.305],
  ["M9", 91.329, 41.305],
  ["M9", 91.329, 45.305],
  ["M9", 91.329, 79.305],
  ["M9", 91.329, 83.305],
  ["M9", 91.329, 87.305],
  ["M9", 91.329, 91.305],
  ["M9", 91.329, 95.305],
  ["M9", 91.329, 129.305],
  ["M9", 91.329, 133.305],
  ["M9", 91.329, 137.305],
  ["M9", 91.329, 141.305],
  ["M9", 91.329, 145.305],
  ["M9", 91.329, 179.305],
  ["M9", 91.329, 183.305],
  ["M9", 91.329, 187.305],
  ["M9", 91.329, 191.305],
  ["M9", 91.329, 195.305],
  ["M9", 91.329, 229.305],
  ["M9", 91.329, 233.305],
  ["M9", 91.329, 237.305],
  ["M9", 91.329, 241.305],
  ["M9", 91.329, 245.305],
  ["M9", 91.329, 279.305],
  ["M9", 91.329, 283.305],
  ["M9", 91.329, 287.305],
  ["M9", 91.329, 291.305],
  ["M9", 91.329, 295.305],
  ["M9", 91.329, 329.305],
  ["M9", 91.329, 333.305],
  ["M9", 91.329, 337.305],
  ["M9", 91.329, 341.305],
  ["M9", 91.329, 345.305],
  ["M9", 91.329, 379.305],
  ["M9", 91.329, 383.305],
  ["M9", 91.329, 387.305],
  ["M9", 91.329, 391.305],
  ["M9", 91.329, 395.305],
  ["M9", 91.329, 429.305],
  ["M9", 91.329, 433.305],
  ["M9", 91.329, 437.305],
  ["M9", 91.329, 441.305],
  ["M9", 91.329, 445.305],
  ["M9", 91.329, 479.305],
  ["M9", 91.329, 483.305],
  ["M9", 91.329, 487.305],
  ["M9", 91.329, 491.305],
  ["M9", 91.329, 495.305],
  ["M9", 145.329, 4.305],
  ["M9", 145.329, 8.305],
  ["M9", 145.329, 12.305],
  ["M9", 145.329, 16.305],
  ["M9", 145.329, 20.305],
  ["M9", 145.329, 54.305],
  ["M9", 145.329, 58.305],
  ["M9", 145.329, 62.305],
  ["M9", 145.329, 66.305],
  ["M9", 145.329, 70.305],
  ["M9", 145.329, 104.305],
  ["M9", 145.329, 108.305],
  ["M9", 145.329, 112.305],
  ["M9", 145.329, 116.305],
  ["M9", 145.329, 120.305],
  ["M9", 145.329, 154.305],
  ["M9", 145.329, 158.305],
  ["M9", 145.329, 162.305],
  ["M9", 145.329, 166.305],
  ["M9", 145.329, 170.305],
  ["M9", 145.329, 204.305],
  ["M9", 145.329, 208.305],
  ["M9", 145.329, 212.305],
  ["M9", 145.329, 216.305],
  ["M9", 145.329, 220.305],
  ["M9", 145.329, 254.305],
  ["M9", 145.329, 258.305],
  ["M9", 145.329, 262.305],
  ["M9", 145.329, 266.305],
  ["M9", 145.329, 270.305],
  ["M9", 145.329, 304.305],
  ["M9", 145.329, 308.305],
  ["M9", 145.329, 312.305],
  ["M9", 145.329, 316.305],
  ["M9", 145.329, 320.305],
  ["M9", 145.329, 354.305],
  ["M9", 145.329, 358.305],
  ["M9", 145.329, 362.305],
  ["M9", 145.329, 366.305],
  ["M9", 145.329, 370.305],
  ["M9", 145.329, 404.305],
  ["M9", 145.329, 408.305],
  ["M9", 145.329, 412.305],
  ["M9", 145.329, 416.305],
  ["M9", 145.329, 420.305],
  ["M9", 145.329, 454.305],
  ["M9", 145.329, 458.305],
  ["M9", 145.329, 462.305],
  ["M9", 145.329, 466.305],
  ["M9", 145.329, 470.305],
  ["M9", 145.329, 504.305],
  ["M9", 145.329, 508.305],
  ["M9", 145.329, 512.305],
  ["M9", 145.329, 516.305],
  ["M9", 145.329, 520.305],
  ["M9", 193.329, 29.305],
  ["M9", 193.329, 33.305],
  ["M9", 193.329, 37.305],
  ["M9", 193.329, 41.305],
  ["M9", 193.329, 45.305],
  ["M9", 193.329, 79.305],
  ["M9", 193.329, 83.305],
  ["M9", 193.329, 87.305],
  ["M9", 193.329, 91.305],
  ["M9", 193.329, 95.305],
  ["M9", 193.329, 129.305],
  ["M9", 193.329, 133.305],
  ["M9", 193.329, 137.305],
  ["M9", 193.329, 141.305],
  ["M9", 193.329, 145.305],
  ["M9", 193.329, 179.305],
  ["M9", 193.329, 183.305],
  ["M9", 193.329, 187.305],
  ["M9", 193.329, 191.305],
  ["M9", 193.329, 195.305],
  ["M9", 193.329, 229.305],
  ["M9", 193.329, 233.305],
  ["M9", 193.329, 237.305],
  ["M9", 193.329, 241.305],
  ["M9", 193.329, 245.305],
  ["M9", 193.329, 279.305],
  ["M9", 193.329, 283.305],
  ["M9", 193.329, 287.305],
  ["M9", 193.329, 291.305],
  ["M9", 193.329, 295.305],
  ["M9", 193.329, 329.305],
  ["M9", 193.329, 333.305],
  ["M9", 193.329, 337.305],
  ["M9", 193.329, 341.305],
  ["M9", 193.329, 345.305],
  ["M9", 193.329, 379.305],
  ["M9", 193.329, 383.305],
  ["M9", 193.329, 387.305],
  ["M9", 193.329, 391.305],
  ["M9", 193.329, 395.305],
  ["M9", 193.329, 429.305],
  ["M9", 193.329, 433.305],
  ["M9", 193.329, 437.305],
  ["M9", 193.329, 441.305],
  ["M9", 193.329, 445.305],
  ["M9", 193.329, 479.305],
  ["M9", 193.329, 483.305],
  ["M9", 193.329, 487.305],
  ["M9", 193.329, 491.305],
  ["M9", 193.329, 495.305],
  ["M9", 241.329, 4.305],
  ["M9", 241.329, 8.305],
  ["M9", 241.329, 12.305],
  ["M9", 241.329, 16.305],
  ["M9", 241.329, 20.305],
  ["M9", 241.329, 54.305],
  ["M9", 241.329, 58.305],
  ["M9", 241.329, 62.305],
  ["M9", 241.329, 66.305],
  ["M9", 241.329, 70.305],
  ["M9", 241.329, 104.305],
  ["M9", 241.329, 108.305],
  ["M9", 241.329, 112.305],
  ["M9", 241.329, 116.305],
  ["M9", 241.329, 120.305],
  ["M9", 241.329, 154.305],
  ["M9", 241.329, 158.305],
  ["M9", 241.329, 162.305],
  ["M9", 241.329, 166.305],
  ["M9", 241.329, 170.305],
  ["M9", 241.329, 204.305],
  ["M9", 241.329, 208.305],
  ["M9", 241.329, 212.305],
  ["M9", 241.329, 216.305],
  ["M9", 241.329, 220.305],
  ["M9", 241.329, 254.305],
  ["M9", 241.329, 258.305],
  ["M9", 241.329, 262.305],
  ["M9", 241.329, 266.305],
  ["M9", 241.329, 270.305],
  ["M9", 241.329, 304.305],
  ["M9", 241.329, 308.305],
  ["M9", 241.329, 312.305],
  ["M9", 241.329, 316.305],
  ["M9", 241.329, 320.305],
  ["M9", 241.329, 354.305],
  ["M9", 241.329, 358.305],
  ["M9", 241.329, 362.305],
  ["M9", 241.329, 366.305],
  ["M9", 241.329, 370.305],
  ["M9", 241.329, 404.305],
  ["M9", 241.329, 408.305],
  ["M9", 241.329, 412.305],
  ["M9", 241.329, 416.305],
  ["M9", 241.329, 420.305],
  ["M9", 241.329, 454.305],
  ["M9", 241.329, 458.305],
  ["M9", 241.329, 462.305],
  ["M9", 241.329, 466.305],
  ["M9", 241.329, 470.305],
  ["M9", 241.329, 504.305],
  ["M9", 241.329, 508.305],
  ["M9", 241.329, 512.305],
  ["M9", 241.329, 516.305],
  ["M9", 241.329, 520.305],
]
sources.VSS = [
  ["M9", 46.329, 29.305],
  ["M9", 46.329, 33.305],
  ["M9", 46.329, 37.305],
  ["M9", 46.329, 41.305],
  ["M9", 46.329, 45.305],
  ["M9", 46.329, 79.305],
  ["M9", 46.329, 83.305],
  ["M9", 46.329, 87.305],
  ["M9", 46.329, 91.305],
  ["M9", 46.329, 95.305],
  ["M9", 46.329, 129.305],
  ["M9", 46.329, 133.305],
  ["M9", 46.329, 137.305],
  ["M9", 46.329, 141.305],
  ["M9", 46.329, 145.305],
  ["M9", 46.329, 179.305],
  ["M9", 46.329, 183.305],
  ["M9", 46.329, 187.305],
  ["M9", 46.329, 191.305],
  ["M9", 46.329, 195.305],
  ["M9", 46.329, 229.305],
  ["M9", 46.329, 233.305],
  ["M9", 46.329, 237.305],
  ["M9", 46.329, 241.305],
  ["M9", 46.329, 245.305],
  ["M9", 46.329, 279.305],
  ["M9", 46.329, 283.305],
  ["M9", 46.329, 287.305],
  ["M9", 46.329, 291.305],
  ["M9", 46.329, 295.305],
  ["M9", 46.329, 329.305],
  ["M9", 46.329, 333.305],
  ["M9", 46.329, 337.305],
  ["M9", 46.329, 341.305],
  ["M9", 46.329, 345.305],
  ["M9", 46.329, 379.305],
  ["M9", 46.329, 383.305],
  ["M9", 46.329, 387.305],
  ["M9", 46.329, 391.305],
  ["M9", 46.329, 395.305],
  ["M9", 46.329, 429.305],
  ["M9", 46.329, 433.305],
  ["M9", 46.329, 437.305],
  ["M9", 46.329, 441.305],
  ["M9", 46.329, 445.305],
  ["M9", 46.329, 479.305],
  ["M9", 46.329, 483.305],
  ["M9", 46.329, 487.305],
  ["M9", 46.329, 491.305],
  ["M9", 46.329, 495.305],
  ["M9", 94.329, 4.305],
  ["M9", 94.329, 8.305],
  ["M9", 94.329, 12.305],
  ["M9", 94.329, 16.305],
  ["M9", 94.329, 20.305],
  ["M9", 94.329, 54.305],
  ["M9", 94.329, 58.305],
  ["M9", 94.329, 62.305],
  ["M9", 94.329, 66.305],
  ["M9", 94.329, 70.305],
  ["M9", 94.329, 104.305],
  ["M9", 94.329, 108.305],
  ["M9", 94.329, 112.305],
  ["M9", 94.329, 116.305],
  ["M9", 94.329, 120.305],
  ["M9", 94.329, 154.305],
  ["M9", 94.329, 158.305],
  ["M9", 94.329, 162.305],
  ["M9", 94.329, 166.305],
  ["M9", 94.329, 170.305],
  ["M9", 94.329, 204.305],
  ["M9", 94.329, 208.305],
  ["M9", 94.329, 212.305],
  ["M9", 94.329, 216.305],
  ["M9", 94.329, 220.305],
  ["M9", 94.329, 254.305],
  ["M9", 94.329, 258.305],
  ["M9", 94.329, 262.305],
  ["M9", 94.329, 266.305],
  ["M9", 94.329, 270.305],
  ["M9", 94.329, 304.305],
  ["M9", 94.329, 308.305],
  ["M9", 94.329, 312.305],
  ["M9", 94.329, 316.305],
  ["M9", 94.329, 320.305],
  ["M9", 94.329, 354.305],
  ["M9", 94.329, 358.305],
  ["M9", 94.329, 362.305],
  ["M9", 94.329, 366.305],
  ["M9", 94.329, 370.305],
  ["M9", 94.329, 404.305],
  ["M9", 94.329, 408.305],
  ["M9", 94.329, 412.305],
  ["M9", 94.329, 416.305],
  ["M9", 94.329, 420.305],
  ["M9", 94.329, 454.305],
  ["M9", 94.329, 458.305],
  ["M9", 94.329, 462.305],
  ["M9", 94.329, 466.305],
  ["M9", 94.329, 470.305],
  ["M9", 94.329, 504.305],
  ["M9", 94.329, 508.305],
  ["M9", 94.329, 512.305],
  ["M9", 94.329, 516.305],
  ["M9", 94.329, 520.305],
  ["M9", 142.329, 29.305],
  ["M9", 142.329, 33.305],
  ["M9", 142.329, 37.305],
  ["M9", 142.329, 41.305],
  ["M9", 142.329, 45.305],
  ["M9", 142.329, 79.305],
  ["M9", 142.329, 83.305],
  ["M9", 142.329, 87.305],
  ["M9", 142.329, 91.305],
  ["M9", 142.329, 95.305],
  ["M9", 142.329, 129.305],
  ["M9", 142.329, 133.305],
  ["M9", 142.329, 137.305],
  ["M9", 142.329, 141.305],
  ["M9", 142.329, 145.305],
  ["M9", 142.329, 179.305],
  ["M9", 142.329, 183.305],
  ["M9", 142.329, 187.305],
  ["M9", 142.329, 191.305],
  ["M9", 142.329, 195.305],
  ["M9", 142.329, 229.305],
  ["M9", 142.329, 233.305],
  ["M9", 142.329, 237.305],
  ["M9", 142.329, 241.305],
  ["M9", 142.329, 245.305],
  ["M9", 142.329, 279.305],
  ["M9", 142.329, 283.305],
  ["M9", 142.329, 287.305],
  ["M9", 142.329, 291.305],
  ["M9", 142.329, 295.305],
  ["M9", 142.329, 329.305],
  ["M9", 142.329, 333.305],
  ["M9", 142.329, 337.305],
  ["M9", 142.329, 341.305],
  ["M9", 142.329, 345.305],
  ["M9", 142.329, 379.305],
  ["M9", 142.329, 383.305],
  ["M9", 142.329, 387.305],
  ["M9", 142.329, 391.305],
  ["M9", 142.329, 395.305],
  ["M9", 142.329, 429.305],
  ["M9", 142.329, 433.305],
  ["M9", 142.329, 437.305],
  ["M9", 142.329, 441.305],
  ["M9", 142.329, 445.305],
  ["M9", 142.329, 479.305],
  ["M9", 142.329, 483.305],
  ["M9", 142.329, 487.305],
  ["M9", 142.329, 491.305],
  ["M9", 142.329, 495.305],
  ["M9", 196.329, 4.305],
  ["M9", 196.329, 8.305],
  ["M9", 196.329, 12.305],
  ["M9", 196.329, 16.305],
  ["M9", 196.329, 20.305],
  ["M9", 196.329, 54.305],
  ["M9", 196.329, 58.305],
  ["M9", 196.329, 62.305],
  ["M9", 196.329, 66.305],
  ["M9", 196.329, 70.305],
  ["M9", 196.329, 104.305],
  ["M9", 196.329, 108.305],
  ["M9", 196.329, 112.305],
  ["M9", 196.329, 116.305],
  ["M9", 196.329, 120.305],
  ["M9", 196.329, 154.305],
  ["M9", 196.329, 158.305],
  ["M9", 196.329, 162.305],
  ["M9", 196.329, 166.305],
  ["M9", 196.329, 170.305],
  ["M9", 196.329, 204.305],
  ["M9", 196.329, 208.305],
  ["M9", 196.329, 212.305],
  ["M9", 196.329, 216.305],
  ["M9", 196.329, 220.305],
  ["M9", 196.329, 254.305],
  ["M9", 196.329, 258.305],
  ["M9", 196.329, 262.305],
  ["M9", 196.329, 266.305],
  ["M9", 196.329, 270.305],
  ["M9", 196.329, 304.305],
  ["M9", 196.329, 308.305],
  ["M9", 196.329, 312.305],
  ["M9", 196.329, 316.305],
  ["M9", 196.329, 320.305],
  ["M9", 196.329, 354.305],
  ["M9", 196.329, 358.305],
  ["M9", 196.329, 362.305],
  ["M9", 196.329, 366.305],
  ["M9", 196.329, 370.305],
  ["M9", 196.329, 404.305],
  ["M9", 196.329, 408.305],
  ["M9", 196.329, 412.305],
  ["M9", 196.329, 416.305],
  ["M9", 196.329, 420.305],
  ["M9", 196.329, 454.305],
  ["M9", 196.329, 458.305],
  ["M9", 196.329, 462.305],
  ["M9", 196.329, 466.305],
  ["M9", 196.329, 470.305],
  ["M9", 196.329, 504.305],
  ["M9", 196.329, 508.305],
  ["M9", 196.329, 512.305],
  ["M9", 196.329, 516.305],
  ["M9", 196.329, 520.305],
  ["M9", 244.329, 29.305],
  ["M9", 244.329, 33.305],
  ["M9", 244.329, 37.305],
  ["M9", 244.329, 41.305],
  ["M9", 244.329, 45.305],
  ["M9", 244.329, 79.305],
  ["M9", 244.329, 83.305],
  ["M9", 244.329, 87.305],
  ["M9", 244.329, 91.305],
  ["M9", 244.329, 95.305],
  ["M9", 244.329, 129.305],
  ["M9", 244.329, 133.305],
  ["M9", 244.329, 137.305],
  ["M9", 244.329, 141.305],
  ["M9", 244.329, 145.305],
  ["M9", 244.329, 179.305],
  ["M9", 244.329, 183.305],
  ["M9", 244.329, 187.305],
  ["M9", 244.329, 191.305],
  ["M9", 244.329, 195.305],
  ["M9", 244.329, 229.305],
  ["M9", 244.329, 233.305],
  ["M9", 244.329, 237.305],
  ["M9", 244.329, 241.305],
  ["M9", 244.329, 245.305],
  ["M9", 244.329, 279.305],
  ["M9", 244.329, 283.305],
  ["M9", 244.329, 287.305],
  ["M9", 244.329, 291.305],
  ["M9", 244.329, 295.305],
  ["M9", 244.329, 329.305],
  ["M9", 244.329, 333.305],
  ["M9", 244.329, 337.305],
  ["M9", 244.329, 341.305],
  ["M9", 244.329, 345.305],
  ["M9", 244.329, 379.305],
  ["M9", 244.329, 383.305],
  ["M9", 244.329, 387.305],
  ["M9", 244.329, 391.305],
  ["M9", 244.329, 395.305],
  ["M9", 244.329, 429.305],
  ["M9", 244.329, 433.305],
  ["M9", 244.329, 437.305],
  ["M9", 244.329, 441.305],
  ["M9", 244.329, 445.305],
  ["M9", 244.329, 479.305],
  ["M9", 244.329, 483.305],
  ["M9", 244.329, 487.305],
  ["M9", 244.329, 491.305],
  ["M9", 244.329, 495.305],
]
