# Supply bump sites of the top, written by flow/menkalinan_pf/floorplan.tcl
# (bumps.toml in the top's build folder) for the die of the committed floorplan.
# Write it again when the die or the M9 straps change.
[power]
sources.VDD = [
  ["M9", 43.302, 4.305],
  ["M9", 43.302, 8.305],
  ["M9", 43.302, 12.305],
  ["M9", 43.302, 16.305],
  ["M9", 43.302, 20.305],
  ["M9", 43.302, 54.305],
  ["M9", 43.302, 58.305],
  ["M9", 43.302, 62.305],
  ["M9", 43.302, 66.305],
  ["M9", 43.302, 70.305],
  ["M9", 43.302, 104.305],
  ["M9", 43.302, 108.305],
  ["M9", 43.302, 112.305],
  ["M9", 43.302, 116.305],
  ["M9", 43.302, 120.305],
  ["M9", 43.302, 154.305],
  ["M9", 43.302, 158.305],
  ["M9", 43.302, 162.305],
  ["M9", 43.302, 166.305],
  ["M9", 43.302, 170.305],
  ["M9", 43.302, 204.305],
  ["M9", 43.302, 208.305],
  ["M9", 43.302, 212.305],
  ["M9", 43.302, 216.305],
  ["M9", 43.302, 220.305],
  ["M9", 43.302, 254.305],
  ["M9", 43.302, 258.305],
  ["M9", 43.302, 262.305],
  ["M9", 43.302, 266.305],
  ["M9", 43.302, 270.305],
  ["M9", 43.302, 304.305],
  ["M9", 43.302, 308.305],
  ["M9", 43.302, 312.305],
  ["M9", 43.302, 316.305],
  ["M9", 43.302, 320.305],
  ["M9", 43.302, 354.305],
  ["M9", 43.302, 358.305],
  ["M9", 43.302, 362.305],
  ["M9", 43.302, 366.305],
  ["M9", 43.302, 370.305],
  ["M9", 43.302, 404.305],
  ["M9", 43.302, 408.305],
  ["M9", 43.302, 412.305],
  ["M9", 43.302, 416.305],
  ["M9", 43.302, 420.305],
  ["M9", 43.302, 454.305],
  ["M9", 43.302, 458.305],
  ["M9", 43.302, 462.305],
  ["M9", 43.302, 466.305],
  ["M9", 43.302, 470.305],
  ["M9", 43.302, 504.305],
  ["M9", 43.302, 508.305],
  ["M9", 43.302, 512.305],
  ["M9", 43.302, 516.305],
  ["M9", 43.302, 520.305],
  ["M9", 91.302, 29.305],
  ["M9", 91.302, 33.305],
  ["M9", 91.302, 37.305],
  ["M9", 91.302, 41.305],
  ["M9", 91.302, 45.305],
  ["M9", 91.302, 79.305],
  ["M9", 91.302, 83.305],
  ["M9", 91.302, 87.305],
  ["M9", 91.302, 91.305],
  ["M9", 91.302, 95.305],
  ["M9", 91.302, 129.305],
  ["M9", 91.302, 133.305],
  ["M9", 91.302, 137.305],
  ["M9", 91.302, 141.305],
  ["M9", 91.302, 145.305],
  ["M9", 91.302, 179.305],
  ["M9", 91.302, 183.305],
  ["M9", 91.302, 187.305],
  ["M9", 91.302, 191.305],
  ["M9", 91.302, 195.305],
  ["M9", 91.302, 229.305],
  ["M9", 91.302, 233.305],
  ["M9", 91.302, 237.305],
  ["M9", 91.302, 241.305],
  ["M9", 91.302, 245.305],
  ["M9", 91.302, 279.305],
  ["M9", 91.302, 283.305],
  ["M9", 91.302, 287.305],
  ["M9", 91.302, 291.305],
  ["M9", 91.302, 295.305],
  ["M9", 91.302, 329.305],
  ["M9", 91.302, 333.305],
  ["M9", 91.302, 337.305],
  ["M9", 91.302, 341.305],
  ["M9", 91.302, 345.305],
  ["M9", 91.302, 379.305],
  ["M9", 91.302, 383.305],
  ["M9", 91.302, 387.305],
  ["M9", 91.302, 391.305],
  ["M9", 91.302, 395.305],
  ["M9", 91.302, 429.305],
  ["M9", 91.302, 433.305],
  ["M9", 91.302, 437.305],
  ["M9", 91.302, 441.305],
  ["M9", 91.302, 445.305],
  ["M9", 91.302, 479.305],
  ["M9", 91.302, 483.305],
  ["M9", 91.302, 487.305],
  ["M9", 91.302, 491.305],
  ["M9", 91.302, 495.305],
  ["M9", 145.302, 4.305],
  ["M9", 145.302, 8.305],
  ["M9", 145.302, 12.305],
  ["M9", 145.302, 16.305],
  ["M9", 145.302, 20.305],
  ["M9", 145.302, 54.305],
  ["M9", 145.302, 58.305],
  ["M9", 145.302, 62.305],
  ["M9", 145.302, 66.305],
  ["M9", 145.302, 70.305],
  ["M9", 145.302, 104.305],
  ["M9", 145.302, 108.305],
  ["M9", 145.302, 112.305],
  ["M9", 145.302, 116.305],
  ["M9", 145.302, 120.305],
  ["M9", 145.302, 154.305],
  ["M9", 145.302, 158.305],
  ["M9", 145.302, 162.305],
  ["M9", 145.302, 166.305],
  ["M9", 145.302, 170.305],
  ["M9", 145.302, 204.305],
  ["M9", 145.302, 208.305],
  ["M9", 145.302, 212.305],
  ["M9", 145.302, 216.305],
  ["M9", 145.302, 220.305],
  ["M9", 145.302, 254.305],
  ["M9", 145.302, 258.305],
  ["M9", 145.302, 262.305],
  ["M9", 145.302, 266.305],
  ["M9", 145.302, 270.305],
  ["M9", 145.302, 304.305],
  ["M9", 145.302, 308.305],
  ["M9", 145.302, 312.305],
  ["M9", 145.302, 316.305],
  ["M9", 145.302, 320.305],
  ["M9", 145.302, 354.305],
  ["M9", 145.302, 358.305],
  ["M9", 145.302, 362.305],
  ["M9", 145.302, 366.305],
  ["M9", 145.302, 370.305],
  ["M9", 145.302, 404.305],
  ["M9", 145.302, 408.305],
  ["M9", 145.302, 412.305],
  ["M9", 145.302, 416.305],
  ["M9", 145.302, 420.305],
  ["M9", 145.302, 454.305],
  ["M9", 145.302, 458.305],
  ["M9", 145.302, 462.305],
  ["M9", 145.302, 466.305],
  ["M9", 145.302, 470.305],
  ["M9", 145.302, 504.305],
  ["M9", 145.302, 508.305],
  ["M9", 145.302, 512.305],
  ["M9", 145.302, 516.305],
  ["M9", 145.302, 520.305],
  ["M9", 193.302, 29.305],
  ["M9", 193.302, 33.305],
  ["M9", 193.302, 37.305],
  ["M9", 193.302, 41.305],
  ["M9", 193.302, 45.305],
  ["M9", 193.302, 79.305],
  ["M9", 193.302, 83.305],
  ["M9", 193.302, 87.305],
  ["M9", 193.302, 91.305],
  ["M9", 193.302, 95.305],
  ["M9", 193.302, 129.305],
  ["M9", 193.302, 133.305],
  ["M9", 193.302, 137.305],
  ["M9", 193.302, 141.305],
  ["M9", 193.302, 145.305],
  ["M9", 193.302, 179.305],
  ["M9", 193.302, 183.305],
  ["M9", 193.302, 187.305],
  ["M9", 193.302, 191.305],
  ["M9", 193.302, 195.305],
  ["M9", 193.302, 229.305],
  ["M9", 193.302, 233.305],
  ["M9", 193.302, 237.305],
  ["M9", 193.302, 241.305],
  ["M9", 193.302, 245.305],
  ["M9", 193.302, 279.305],
  ["M9", 193.302, 283.305],
  ["M9", 193.302, 287.305],
  ["M9", 193.302, 291.305],
  ["M9", 193.302, 295.305],
  ["M9", 193.302, 329.305],
  ["M9", 193.302, 333.305],
  ["M9", 193.302, 337.305],
  ["M9", 193.302, 341.305],
  ["M9", 193.302, 345.305],
  ["M9", 193.302, 379.305],
  ["M9", 193.302, 383.305],
  ["M9", 193.302, 387.305],
  ["M9", 193.302, 391.305],
  ["M9", 193.302, 395.305],
  ["M9", 193.302, 429.305],
  ["M9", 193.302, 433.305],
  ["M9", 193.302, 437.305],
  ["M9", 193.302, 441.305],
  ["M9", 193.302, 445.305],
  ["M9", 193.302, 479.305],
  ["M9", 193.302, 483.305],
  ["M9", 193.302, 487.305],
  ["M9", 193.302, 491.305],
  ["M9", 193.302, 495.305],
  ["M9", 241.302, 4.305],
  ["M9", 241.302, 8.305],
  ["M9", 241.302, 12.305],
  ["M9", 241.302, 16.305],
  ["M9", 241.302, 20.305],
  ["M9", 241.302, 54.305],
  ["M9", 241.302, 58.305],
  ["M9", 241.302, 62.305],
  ["M9", 241.302, 66.305],
  ["M9", 241.302, 70.305],
  ["M9", 241.302, 104.305],
  ["M9", 241.302, 108.305],
  ["M9", 241.302, 112.305],
  ["M9", 241.302, 116.305],
  ["M9", 241.302, 120.305],
  ["M9", 241.302, 154.305],
  ["M9", 241.302, 158.305],
  ["M9", 241.302, 162.305],
  ["M9", 241.302, 166.305],
  ["M9", 241.302, 170.305],
  ["M9", 241.302, 204.305],
  ["M9", 241.302, 208.305],
  ["M9", 241.302, 212.305],
  ["M9", 241.302, 216.305],
  ["M9", 241.302, 220.305],
  ["M9", 241.302, 254.305],
  ["M9", 241.302, 258.305],
  ["M9", 241.302, 262.305],
  ["M9", 241.302, 266.305],
  ["M9", 241.302, 270.305],
  ["M9", 241.302, 304.305],
  ["M9", 241.302, 308.305],
  ["M9", 241.302, 312.305],
  ["M9", 241.302, 316.305],
  ["M9", 241.302, 320.305],
  ["M9", 241.302, 354.305],
  ["M9", 241.302, 358.305],
  ["M9", 241.302, 362.305],
  ["M9", 241.302, 366.305],
  ["M9", 241.302, 370.305],
  ["M9", 241.302, 404.305],
  ["M9", 241.302, 408.305],
  ["M9", 241.302, 412.305],
  ["M9", 241.302, 416.305],
  ["M9", 241.302, 420.305],
  ["M9", 241.302, 454.305],
  ["M9", 241.302, 458.305],
  ["M9", 241.302, 462.305],
  ["M9", 241.302, 466.305],
  ["M9", 241.302, 470.305],
  ["M9", 241.302, 504.305],
  ["M9", 241.302, 508.305],
  ["M9", 241.302, 512.305],
  ["M9", 241.302, 516.305],
  ["M9", 241.302, 520.305],
]
sources.VSS = [
  ["M9", 46.302, 29.305],
  ["M9", 46.302, 33.305],
  ["M9", 46.302, 37.305],
  ["M9", 46.302, 41.305],
  ["M9", 46.302, 45.305],
  ["M9", 46.302, 79.305],
  ["M9", 46.302, 83.305],
  ["M9", 46.302, 87.305],
  ["M9", 46.302, 91.305],
  ["M9", 46.302, 95.305],
  ["M9", 46.302, 129.305],
  ["M9", 46.302, 133.305],
  ["M9", 46.302, 137.305],
  ["M9", 46.302, 141.305],
  ["M9", 46.302, 145.305],
  ["M9", 46.302, 179.305],
  ["M9", 46.302, 183.305],
  ["M9", 46.302, 187.305],
  ["M9", 46.302, 191.305],
  ["M9", 46.302, 195.305],
  ["M9", 46.302, 229.305],
  ["M9", 46.302, 233.305],
  ["M9", 46.302, 237.305],
  ["M9", 46.302, 241.305],
  ["M9", 46.302, 245.305],
  ["M9", 46.302, 279.305],
  ["M9", 46.302, 283.305],
  ["M9", 46.302, 287.305],
  ["M9", 46.302, 291.305],
  ["M9", 46.302, 295.305],
  ["M9", 46.302, 329.305],
  ["M9", 46.302, 333.305],
  ["M9", 46.302, 337.305],
  ["M9", 46.302, 341.305],
  ["M9", 46.302, 345.305],
  ["M9", 46.302, 379.305],
  ["M9", 46.302, 383.305],
  ["M9", 46.302, 387.305],
  ["M9", 46.302, 391.305],
  ["M9", 46.302, 395.305],
  ["M9", 46.302, 429.305],
  ["M9", 46.302, 433.305],
  ["M9", 46.302, 437.305],
  ["M9", 46.302, 441.305],
  ["M9", 46.302, 445.305],
  ["M9", 46.302, 479.305],
  ["M9", 46.302, 483.305],
  ["M9", 46.302, 487.305],
  ["M9", 46.302, 491.305],
  ["M9", 46.302, 495.305],
  ["M9", 94.302, 4.305],
  ["M9", 94.302, 8.305],
  ["M9", 94.302, 12.305],
  ["M9", 94.302, 16.305],
  ["M9", 94.302, 20.305],
  ["M9", 94.302, 54.305],
  ["M9", 94.302, 58.305],
  ["M9", 94.302, 62.305],
  ["M9", 94.302, 66.305],
  ["M9", 94.302, 70.305],
  ["M9", 94.302, 104.305],
  ["M9", 94.302, 108.305],
  ["M9", 94.302, 112.305],
  ["M9", 94.302, 116.305],
  ["M9", 94.302, 120.305],
  ["M9", 94.302, 154.305],
  ["M9", 94.302, 158.305],
  ["M9", 94.302, 162.305],
  ["M9", 94.302, 166.305],
  ["M9", 94.302, 170.305],
  ["M9", 94.302, 204.305],
  ["M9", 94.302, 208.305],
  ["M9", 94.302, 212.305],
  ["M9", 94.302, 216.305],
  ["M9", 94.302, 220.305],
  ["M9", 94.302, 254.305],
  ["M9", 94.302, 258.305],
  ["M9", 94.302, 262.305],
  ["M9", 94.302, 266.305],
  ["M9", 94.302, 270.305],
  ["M9", 94.302, 304.305],
  ["M9", 94.302, 308.305],
  ["M9", 94.302, 312.305],
  ["M9", 94.302, 316.305],
  ["M9", 94.302, 320.305],
  ["M9", 94.302, 354.305],
  ["M9", 94.302, 358.305],
  ["M9", 94.302, 362.305],
  ["M9", 94.302, 366.305],
  ["M9", 94.302, 370.305],
  ["M9", 94.302, 404.305],
  ["M9", 94.302, 408.305],
  ["M9", 94.302, 412.305],
  ["M9", 94.302, 416.305],
  ["M9", 94.302, 420.305],
  ["M9", 94.302, 454.305],
  ["M9", 94.302, 458.305],
  ["M9", 94.302, 462.305],
  ["M9", 94.302, 466.305],
  ["M9", 94.302, 470.305],
  ["M9", 94.302, 504.305],
  ["M9", 94.302, 508.305],
  ["M9", 94.302, 512.305],
  ["M9", 94.302, 516.305],
  ["M9", 94.302, 520.305],
  ["M9", 142.302, 29.305],
  ["M9", 142.302, 33.305],
  ["M9", 142.302, 37.305],
  ["M9", 142.302, 41.305],
  ["M9", 142.302, 45.305],
  ["M9", 142.302, 79.305],
  ["M9", 142.302, 83.305],
  ["M9", 142.302, 87.305],
  ["M9", 142.302, 91.305],
  ["M9", 142.302, 95.305],
  ["M9", 142.302, 129.305],
  ["M9", 142.302, 133.305],
  ["M9", 142.302, 137.305],
  ["M9", 142.302, 141.305],
  ["M9", 142.302, 145.305],
  ["M9", 142.302, 179.305],
  ["M9", 142.302, 183.305],
  ["M9", 142.302, 187.305],
  ["M9", 142.302, 191.305],
  ["M9", 142.302, 195.305],
  ["M9", 142.302, 229.305],
  ["M9", 142.302, 233.305],
  ["M9", 142.302, 237.305],
  ["M9", 142.302, 241.305],
  ["M9", 142.302, 245.305],
  ["M9", 142.302, 279.305],
  ["M9", 142.302, 283.305],
  ["M9", 142.302, 287.305],
  ["M9", 142.302, 291.305],
  ["M9", 142.302, 295.305],
  ["M9", 142.302, 329.305],
  ["M9", 142.302, 333.305],
  ["M9", 142.302, 337.305],
  ["M9", 142.302, 341.305],
  ["M9", 142.302, 345.305],
  ["M9", 142.302, 379.305],
  ["M9", 142.302, 383.305],
  ["M9", 142.302, 387.305],
  ["M9", 142.302, 391.305],
  ["M9", 142.302, 395.305],
  ["M9", 142.302, 429.305],
  ["M9", 142.302, 433.305],
  ["M9", 142.302, 437.305],
  ["M9", 142.302, 441.305],
  ["M9", 142.302, 445.305],
  ["M9", 142.302, 479.305],
  ["M9", 142.302, 483.305],
  ["M9", 142.302, 487.305],
  ["M9", 142.302, 491.305],
  ["M9", 142.302, 495.305],
  ["M9", 196.302, 4.305],
  ["M9", 196.302, 8.305],
  ["M9", 196.302, 12.305],
  ["M9", 196.302, 16.305],
  ["M9", 196.302, 20.305],
  ["M9", 196.302, 54.305],
  ["M9", 196.302, 58.305],
  ["M9", 196.302, 62.305],
  ["M9", 196.302, 66.305],
  ["M9", 196.302, 70.305],
  ["M9", 196.302, 104.305],
  ["M9", 196.302, 108.305],
  ["M9", 196.302, 112.305],
  ["M9", 196.302, 116.305],
  ["M9", 196.302, 120.305],
  ["M9", 196.302, 154.305],
  ["M9", 196.302, 158.305],
  ["M9", 196.302, 162.305],
  ["M9", 196.302, 166.305],
  ["M9", 196.302, 170.305],
  ["M9", 196.302, 204.305],
  ["M9", 196.302, 208.305],
  ["M9", 196.302, 212.305],
  ["M9", 196.302, 216.305],
  ["M9", 196.302, 220.305],
  ["M9", 196.302, 254.305],
  ["M9", 196.302, 258.305],
  ["M9", 196.302, 262.305],
  ["M9", 196.302, 266.305],
  ["M9", 196.302, 270.305],
  ["M9", 196.302, 304.305],
  ["M9", 196.302, 308.305],
  ["M9", 196.302, 312.305],
  ["M9", 196.302, 316.305],
  ["M9", 196.302, 320.305],
  ["M9", 196.302, 354.305],
  ["M9", 196.302, 358.305],
  ["M9", 196.302, 362.305],
  ["M9", 196.302, 366.305],
  ["M9", 196.302, 370.305],
  ["M9", 196.302, 404.305],
  ["M9", 196.302, 408.305],
  ["M9", 196.302, 412.305],
  ["M9", 196.302, 416.305],
  ["M9", 196.302, 420.305],
  ["M9", 196.302, 454.305],
  ["M9", 196.302, 458.305],
  ["M9", 196.302, 462.305],
  ["M9", 196.302, 466.305],
  ["M9", 196.302, 470.305],
  ["M9", 196.302, 504.305],
  ["M9", 196.302, 508.305],
  ["M9", 196.302, 512.305],
  ["M9", 196.302, 516.305],
  ["M9", 196.302, 520.305],
  ["M9", 244.302, 29.305],
  ["M9", 244.302, 33.305],
  ["M9", 244.302, 37.305],
  ["M9", 244.302, 41.305],
  ["M9", 244.302, 45.305],
  ["M9", 244.302, 79.305],
  ["M9", 244.302, 83.305],
  ["M9", 244.302, 87.305],
  ["M9", 244.302, 91.305],
  ["M9", 244.302, 95.305],
  ["M9", 244.302, 129.305],
  ["M9", 244.302, 133.305],
  ["M9", 244.302, 137.305],
  ["M9", 244.302, 141.305],
  ["M9", 244.302, 145.305],
  ["M9", 244.302, 179.305],
  ["M9", 244.302, 183.305],
  ["M9", 244.302, 187.305],
  ["M9", 244.302, 191.305],
  ["M9", 244.302, 195.305],
  ["M9", 244.302, 229.305],
  ["M9", 244.302, 233.305],
  ["M9", 244.302, 237.305],
  ["M9", 244.302, 241.305],
  ["M9", 244.302, 245.305],
  ["M9", 244.302, 279.305],
  ["M9", 244.302, 283.305],
  ["M9", 244.302, 287.305],
  ["M9", 244.302, 291.305],
  ["M9", 244.302, 295.305],
  ["M9", 244.302, 329.305],
  ["M9", 244.302, 333.305],
  ["M9", 244.302, 337.305],
  ["M9", 244.302, 341.305],
  ["M9", 244.302, 345.305],
  ["M9", 244.302, 379.305],
  ["M9", 244.302, 383.305],
  ["M9", 244.302, 387.305],
  ["M9", 244.302, 391.305],
  ["M9", 244.302, 395.305],
  ["M9", 244.302, 429.305],
  ["M9", 244.302, 433.305],
  ["M9", 244.302, 437.305],
  ["M9", 244.302, 441.305],
  ["M9", 244.302, 445.305],
  ["M9", 244.302, 479.305],
  ["M9", 244.302, 483.305],
  ["M9", 244.302, 487.305],
  ["M9", 244.302, 491.305],
  ["M9", 244.302, 495.305],
]
