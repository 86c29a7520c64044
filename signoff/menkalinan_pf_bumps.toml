# Supply bump sites of the top, written by flow/menkalinan_pf/floorplan.tcl
# (bumps.toml in the top's build folder) for the die of the committed floorplan.
# Write it again when the die or the M9 straps change.
[power]
sources.VDD = [
  ["M9", 43.545, 4.305],
  ["M9", 43.545, 8.305],
  ["M9", 43.545, 12.305],
  ["M9", 43.545, 16.305],
  ["M9", 43.545, 20.305],
  ["M9", 43.545, 54.305],
  ["M9", 43.545, 58.305],
  ["M9", 43.545, 62.305],
  ["M9", 43.545, 66.305],
  ["M9", 43.545, 70.305],
  ["M9", 43.545, 104.305],
  ["M9", 43.545, 108.305],
  ["M9", 43.545, 112.305],
  ["M9", 43.545, 116.305],
  ["M9", 43.545, 120.305],
  ["M9", 43.545, 154.305],
  ["M9", 43.545, 158.305],
  ["M9", 43.545, 162.305],
  ["M9", 43.545, 166.305],
  ["M9", 43.545, 170.305],
  ["M9", 43.545, 204.305],
  ["M9", 43.545, 208.305],
  ["M9", 43.545, 212.305],
  ["M9", 43.545, 216.305],
  ["M9", 43.545, 220.305],
  ["M9", 43.545, 254.305],
  ["M9", 43.545, 258.305],
  ["M9", 43.545, 262.305],
  ["M9", 43.545, 266.305],
  ["M9", 43.545, 270.305],
  ["M9", 43.545, 304.305],
  ["M9", 43.545, 308.305],
  ["M9", 43.545, 312.305],
  ["M9", 43.545, 316.305],
  ["M9", 43.545, 320.305],
  ["M9", 43.545, 354.305],
  ["M9", 43.545, 358.305],
  ["M9", 43.545, 362.305],
  ["M9", 43.545, 366.305],
  ["M9", 43.545, 370.305],
  ["M9", 43.545, 404.305],
  ["M9", 43.545, 408.305],
  ["M9", 43.545, 412.305],
  ["M9", 43.545, 416.305],
  ["M9", 43.545, 420.305],
  ["M9", 43.545, 454.305],
  ["M9", 43.545, 458.305],
  ["M9", 43.545, 462.305],
  ["M9", 43.545, 466.305],
  ["M9", 43.545, 470.305],
  ["M9", 43.545, 504.305],
  ["M9", 43.545, 508.305],
  ["M9", 43.545, 512.305],
  ["M9", 43.545, 516.305],
  ["M9", 43.545, 520.305],
  ["M9", 91.545, 29.305],
  ["M9", 91.545, 33.305],
  ["M9", 91.545, 37.305],
  ["M9", 91.545, 41.305],
  ["M9", 91.545, 45.305],
  ["M9", 91.545, 79.305],
  ["M9", 91.545, 83.305],
  ["M9", 91.545, 87.305],
  ["M9", 91.545, 91.305],
  ["M9", 91.545, 95.305],
  ["M9", 91.545, 129.305],
  ["M9", 91.545, 133.305],
  ["M9", 91.545, 137.305],
  ["M9", 91.545, 141.305],
  ["M9", 91.545, 145.305],
  ["M9", 91.545, 179.305],
  ["M9", 91.545, 183.305],
  ["M9", 91.545, 187.305],
  ["M9", 91.545, 191.305],
  ["M9", 91.545, 195.305],
  ["M9", 91.545, 229.305],
  ["M9", 91.545, 233.305],
  ["M9", 91.545, 237.305],
  ["M9", 91.545, 241.305],
  ["M9", 91.545, 245.305],
  ["M9", 91.545, 279.305],
  ["M9", 91.545, 283.305],
  ["M9", 91.545, 287.305],
  ["M9", 91.545, 291.305],
  ["M9", 91.545, 295.305],
  ["M9", 91.545, 329.305],
  ["M9", 91.545, 333.305],
  ["M9", 91.545, 337.305],
  ["M9", 91.545, 341.305],
  ["M9", 91.545, 345.305],
  ["M9", 91.545, 379.305],
  ["M9", 91.545, 383.305],
  ["M9", 91.545, 387.305],
  ["M9", 91.545, 391.305],
  ["M9", 91.545, 395.305],
  ["M9", 91.545, 429.305],
  ["M9", 91.545, 433.305],
  ["M9", 91.545, 437.305],
  ["M9", 91.545, 441.305],
  ["M9", 91.545, 445.305],
  ["M9", 91.545, 479.305],
  ["M9", 91.545, 483.305],
  ["M9", 91.545, 487.305],
  ["M9", 91.545, 491.305],
  ["M9", 91.545, 495.305],
  ["M9", 145.545, 4.305],
  ["M9", 145.545, 8.305],
  ["M9", 145.545, 12.305],
  ["M9", 145.545, 16.305],
  ["M9", 145.545, 20.305],
  ["M9", 145.545, 54.305],
  ["M9", 145.545, 58.305],
  ["M9", 145.545, 62.305],
  ["M9", 145.545, 66.305],
  ["M9", 145.545, 70.305],
  ["M9", 145.545, 104.305],
  ["M9", 145.545, 108.305],
  ["M9", 145.545, 112.305],
  ["M9", 145.545, 116.305],
  ["M9", 145.545, 120.305],
  ["M9", 145.545, 154.305],
  ["M9", 145.545, 158.305],
  ["M9", 145.545, 162.305],
  ["M9", 145.545, 166.305],
  ["M9", 145.545, 170.305],
  ["M9", 145.545, 204.305],
  ["M9", 145.545, 208.305],
  ["M9", 145.545, 212.305],
  ["M9", 145.545, 216.305],
  ["M9", 145.545, 220.305],
  ["M9", 145.545, 254.305],
  ["M9", 145.545, 258.305],
  ["M9", 145.545, 262.305],
  ["M9", 145.545, 266.305],
  ["M9", 145.545, 270.305],
  ["M9", 145.545, 304.305],
  ["M9", 145.545, 308.305],
  ["M9", 145.545, 312.305],
  ["M9", 145.545, 316.305],
  ["M9", 145.545, 320.305],
  ["M9", 145.545, 354.305],
  ["M9", 145.545, 358.305],
  ["M9", 145.545, 362.305],
  ["M9", 145.545, 366.305],
  ["M9", 145.545, 370.305],
  ["M9", 145.545, 404.305],
  ["M9", 145.545, 408.305],
  ["M9", 145.545, 412.305],
  ["M9", 145.545, 416.305],
  ["M9", 145.545, 420.305],
  ["M9", 145.545, 454.305],
  ["M9", 145.545, 458.305],
  ["M9", 145.545, 462.305],
  ["M9", 145.545, 466.305],
  ["M9", 145.545, 470.305],
  ["M9", 145.545, 504.305],
  ["M9", 145.545, 508.305],
  ["M9", 145.545, 512.305],
  ["M9", 145.545, 516.305],
  ["M9", 145.545, 520.305],
  ["M9", 193.545, 29.305],
  ["M9", 193.545, 33.305],
  ["M9", 193.545, 37.305],
  ["M9", 193.545, 41.305],
  ["M9", 193.545, 45.305],
  ["M9", 193.545, 79.305],
  ["M9", 193.545, 83.305],
  ["M9", 193.545, 87.305],
  ["M9", 193.545, 91.305],
  ["M9", 193.545, 95.305],
  ["M9", 193.545, 129.305],
  ["M9", 193.545, 133.305],
  ["M9", 193.545, 137.305],
  ["M9", 193.545, 141.305],
  ["M9", 193.545, 145.305],
  ["M9", 193.545, 179.305],
  ["M9", 193.545, 183.305],
  ["M9", 193.545, 187.305],
  ["M9", 193.545, 191.305],
  ["M9", 193.545, 195.305],
  ["M9", 193.545, 229.305],
  ["M9", 193.545, 233.305],
  ["M9", 193.545, 237.305],
  ["M9", 193.545, 241.305],
  ["M9", 193.545, 245.305],
  ["M9", 193.545, 279.305],
  ["M9", 193.545, 283.305],
  ["M9", 193.545, 287.305],
  ["M9", 193.545, 291.305],
  ["M9", 193.545, 295.305],
  ["M9", 193.545, 329.305],
  ["M9", 193.545, 333.305],
  ["M9", 193.545, 337.305],
  ["M9", 193.545, 341.305],
  ["M9", 193.545, 345.305],
  ["M9", 193.545, 379.305],
  ["M9", 193.545, 383.305],
  ["M9", 193.545, 387.305],
  ["M9", 193.545, 391.305],
  ["M9", 193.545, 395.305],
  ["M9", 193.545, 429.305],
  ["M9", 193.545, 433.305],
  ["M9", 193.545, 437.305],
  ["M9", 193.545, 441.305],
  ["M9", 193.545, 445.305],
  ["M9", 193.545, 479.305],
  ["M9", 193.545, 483.305],
  ["M9", 193.545, 487.305],
  ["M9", 193.545, 491.305],
  ["M9", 193.545, 495.305],
  ["M9", 241.545, 4.305],
  ["M9", 241.545, 8.305],
  ["M9", 241.545, 12.305],
  ["M9", 241.545, 16.305],
  ["M9", 241.545, 20.305],
  ["M9", 241.545, 54.305],
  ["M9", 241.545, 58.305],
  ["M9", 241.545, 62.305],
  ["M9", 241.545, 66.305],
  ["M9", 241.545, 70.305],
  ["M9", 241.545, 104.305],
  ["M9", 241.545, 108.305],
  ["M9", 241.545, 112.305],
  ["M9", 241.545, 116.305],
  ["M9", 241.545, 120.305],
  ["M9", 241.545, 154.305],
  ["M9", 241.545, 158.305],
  ["M9", 241.545, 162.305],
  ["M9", 241.545, 166.305],
  ["M9", 241.545, 170.305],
  ["M9", 241.545, 204.305],
  ["M9", 241.545, 208.305],
  ["M9", 241.545, 212.305],
  ["M9", 241.545, 216.305],
  ["M9", 241.545, 220.305],
  ["M9", 241.545, 254.305],
  ["M9", 241.545, 258.305],
  ["M9", 241.545, 262.305],
  ["M9", 241.545, 266.305],
  ["M9", 241.545, 270.305],
  ["M9", 241.545, 304.305],
  ["M9", 241.545, 308.305],
  ["M9", 241.545, 312.305],
  ["M9", 241.545, 316.305],
  ["M9", 241.545, 320.305],
  ["M9", 241.545, 354.305],
  ["M9", 241.545, 358.305],
  ["M9", 241.545, 362.305],
  ["M9", 241.545, 366.305],
  ["M9", 241.545, 370.305],
  ["M9", 241.545, 404.305],
  ["M9", 241.545, 408.305],
  ["M9", 241.545, 412.305],
  ["M9", 241.545, 416.305],
  ["M9", 241.545, 420.305],
  ["M9", 241.545, 454.305],
  ["M9", 241.545, 458.305],
  ["M9", 241.545, 462.305],
  ["M9", 241.545, 466.305],
  ["M9", 241.545, 470.305],
  ["M9", 241.545, 504.305],
  ["M9", 241.545, 508.305],
  ["M9", 241.545, 512.305],
  ["M9", 241.545, 516.305],
  ["M9", 241.545, 520.305],
]
sources.VSS = [
  ["M9", 46.545, 29.305],
  ["M9", 46.545, 33.305],
  ["M9", 46.545, 37.305],
  ["M9", 46.545, 41.305],
  ["M9", 46.545, 45.305],
  ["M9", 46.545, 79.305],
  ["M9", 46.545, 83.305],
  ["M9", 46.545, 87.305],
  ["M9", 46.545, 91.305],
  ["M9", 46.545, 95.305],
  ["M9", 46.545, 129.305],
  ["M9", 46.545, 133.305],
  ["M9", 46.545, 137.305],
  ["M9", 46.545, 141.305],
  ["M9", 46.545, 145.305],
  ["M9", 46.545, 179.305],
  ["M9", 46.545, 183.305],
  ["M9", 46.545, 187.305],
  ["M9", 46.545, 191.305],
  ["M9", 46.545, 195.305],
  ["M9", 46.545, 229.305],
  ["M9", 46.545, 233.305],
  ["M9", 46.545, 237.305],
  ["M9", 46.545, 241.305],
  ["M9", 46.545, 245.305],
  ["M9", 46.545, 279.305],
  ["M9", 46.545, 283.305],
  ["M9", 46.545, 287.305],
  ["M9", 46.545, 291.305],
  ["M9", 46.545, 295.305],
  ["M9", 46.545, 329.305],
  ["M9", 46.545, 333.305],
  ["M9", 46.545, 337.305],
  ["M9", 46.545, 341.305],
  ["M9", 46.545, 345.305],
  ["M9", 46.545, 379.305],
  ["M9", 46.545, 383.305],
  ["M9", 46.545, 387.305],
  ["M9", 46.545, 391.305],
  ["M9", 46.545, 395.305],
  ["M9", 46.545, 429.305],
  ["M9", 46.545, 433.305],
  ["M9", 46.545, 437.305],
  ["M9", 46.545, 441.305],
  ["M9", 46.545, 445.305],
  ["M9", 46.545, 479.305],
  ["M9", 46.545, 483.305],
  ["M9", 46.545, 487.305],
  ["M9", 46.545, 491.305],
  ["M9", 46.545, 495.305],
  ["M9", 94.545, 4.305],
  ["M9", 94.545, 8.305],
  ["M9", 94.545, 12.305],
  ["M9", 94.545, 16.305],
  ["M9", 94.545, 20.305],
  ["M9", 94.545, 54.305],
  ["M9", 94.545, 58.305],
  ["M9", 94.545, 62.305],
  ["M9", 94.545, 66.305],
  ["M9", 94.545, 70.305],
  ["M9", 94.545, 104.305],
  ["M9", 94.545, 108.305],
  ["M9", 94.545, 112.305],
  ["M9", 94.545, 116.305],
  ["M9", 94.545, 120.305],
  ["M9", 94.545, 154.305],
  ["M9", 94.545, 158.305],
  ["M9", 94.545, 162.305],
  ["M9", 94.545, 166.305],
  ["M9", 94.545, 170.305],
  ["M9", 94.545, 204.305],
  ["M9", 94.545, 208.305],
  ["M9", 94.545, 212.305],
  ["M9", 94.545, 216.305],
  ["M9", 94.545, 220.305],
  ["M9", 94.545, 254.305],
  ["M9", 94.545, 258.305],
  ["M9", 94.545, 262.305],
  ["M9", 94.545, 266.305],
  ["M9", 94.545, 270.305],
  ["M9", 94.545, 304.305],
  ["M9", 94.545, 308.305],
  ["M9", 94.545, 312.305],
  ["M9", 94.545, 316.305],
  ["M9", 94.545, 320.305],
  ["M9", 94.545, 354.305],
  ["M9", 94.545, 358.305],
  ["M9", 94.545, 362.305],
  ["M9", 94.545, 366.305],
  ["M9", 94.545, 370.305],
  ["M9", 94.545, 404.305],
  ["M9", 94.545, 408.305],
  ["M9", 94.545, 412.305],
  ["M9", 94.545, 416.305],
  ["M9", 94.545, 420.305],
  ["M9", 94.545, 454.305],
  ["M9", 94.545, 458.305],
  ["M9", 94.545, 462.305],
  ["M9", 94.545, 466.305],
  ["M9", 94.545, 470.305],
  ["M9", 94.545, 504.305],
  ["M9", 94.545, 508.305],
  ["M9", 94.545, 512.305],
  ["M9", 94.545, 516.305],
  ["M9", 94.545, 520.305],
  ["M9", 142.545, 29.305],
  ["M9", 142.545, 33.305],
  ["M9", 142.545, 37.305],
  ["M9", 142.545, 41.305],
  ["M9", 142.545, 45.305],
  ["M9", 142.545, 79.305],
  ["M9", 142.545, 83.305],
  ["M9", 142.545, 87.305],
  ["M9", 142.545, 91.305],
  ["M9", 142.545, 95.305],
  ["M9", 142.545, 129.305],
  ["M9", 142.545, 133.305],
  ["M9", 142.545, 137.305],
  ["M9", 142.545, 141.305],
  ["M9", 142.545, 145.305],
  ["M9", 142.545, 179.305],
  ["M9", 142.545, 183.305],
  ["M9", 142.545, 187.305],
  ["M9", 142.545, 191.305],
  ["M9", 142.545, 195.305],
  ["M9", 142.545, 229.305],
  ["M9", 142.545, 233.305],
  ["M9", 142.545, 237.305],
  ["M9", 142.545, 241.305],
  ["M9", 142.545, 245.305],
  ["M9", 142.545, 279.305],
  ["M9", 142.545, 283.305],
  ["M9", 142.545, 287.305],
  ["M9", 142.545, 291.305],
  ["M9", 142.545, 295.305],
  ["M9", 142.545, 329.305],
  ["M9", 142.545, 333.305],
  ["M9", 142.545, 337.305],
  ["M9", 142.545, 341.305],
  ["M9", 142.545, 345.305],
  ["M9", 142.545, 379.305],
  ["M9", 142.545, 383.305],
  ["M9", 142.545, 387.305],
  ["M9", 142.545, 391.305],
  ["M9", 142.545, 395.305],
  ["M9", 142.545, 429.305],
  ["M9", 142.545, 433.305],
  ["M9", 142.545, 437.305],
  ["M9", 142.545, 441.305],
  ["M9", 142.545, 445.305],
  ["M9", 142.545, 479.305],
  ["M9", 142.545, 483.305],
  ["M9", 142.545, 487.305],
  ["M9", 142.545, 491.305],
  ["M9", 142.545, 495.305],
  ["M9", 196.545, 4.305],
  ["M9", 196.545, 8.305],
  ["M9", 196.545, 12.305],
  ["M9", 196.545, 16.305],
  ["M9", 196.545, 20.305],
  ["M9", 196.545, 54.305],
  ["M9", 196.545, 58.305],
  ["M9", 196.545, 62.305],
  ["M9", 196.545, 66.305],
  ["M9", 196.545, 70.305],
  ["M9", 196.545, 104.305],
  ["M9", 196.545, 108.305],
  ["M9", 196.545, 112.305],
  ["M9", 196.545, 116.305],
  ["M9", 196.545, 120.305],
  ["M9", 196.545, 154.305],
  ["M9", 196.545, 158.305],
  ["M9", 196.545, 162.305],
  ["M9", 196.545, 166.305],
  ["M9", 196.545, 170.305],
  ["M9", 196.545, 204.305],
  ["M9", 196.545, 208.305],
  ["M9", 196.545, 212.305],
  ["M9", 196.545, 216.305],
  ["M9", 196.545, 220.305],
  ["M9", 196.545, 254.305],
  ["M9", 196.545, 258.305],
  ["M9", 196.545, 262.305],
  ["M9", 196.545, 266.305],
  ["M9", 196.545, 270.305],
  ["M9", 196.545, 304.305],
  ["M9", 196.545, 308.305],
  ["M9", 196.545, 312.305],
  ["M9", 196.545, 316.305],
  ["M9", 196.545, 320.305],
  ["M9", 196.545, 354.305],
  ["M9", 196.545, 358.305],
  ["M9", 196.545, 362.305],
  ["M9", 196.545, 366.305],
  ["M9", 196.545, 370.305],
  ["M9", 196.545, 404.305],
  ["M9", 196.545, 408.305],
  ["M9", 196.545, 412.305],
  ["M9", 196.545, 416.305],
  ["M9", 196.545, 420.305],
  ["M9", 196.545, 454.305],
  ["M9", 196.545, 458.305],
  ["M9", 196.545, 462.305],
  ["M9", 196.545, 466.305],
  ["M9", 196.545, 470.305],
  ["M9", 196.545, 504.305],
  ["M9", 196.545, 508.305],
  ["M9", 196.545, 512.305],
  ["M9", 196.545, 516.305],
  ["M9", 196.545, 520.305],
  ["M9", 244.545, 29.305],
  ["M9", 244.545, 33.305],
  ["M9", 244.545, 37.305],
  ["M9", 244.545, 41.305],
  ["M9", 244.545, 45.305],
  ["M9", 244.545, 79.305],
  ["M9", 244.545, 83.305],
  ["M9", 244.545, 87.305],
  ["M9", 244.545, 91.305],
  ["M9", 244.545, 95.305],
  ["M9", 244.545, 129.305],
  ["M9", 244.545, 133.305],
  ["M9", 244.545, 137.305],
  ["M9", 244.545, 141.305],
  ["M9", 244.545, 145.305],
  ["M9", 244.545, 179.305],
  ["M9", 244.545, 183.305],
  ["M9", 244.545, 187.305],
  ["M9", 244.545, 191.305],
  ["M9", 244.545, 195.305],
  ["M9", 244.545, 229.305],
  ["M9", 244.545, 233.305],
  ["M9", 244.545, 237.305],
  ["M9", 244.545, 241.305],
  ["M9", 244.545, 245.305],
  ["M9", 244.545, 279.305],
  ["M9", 244.545, 283.305],
  ["M9", 244.545, 287.305],
  ["M9", 244.545, 291.305],
  ["M9", 244.545, 295.305],
  ["M9", 244.545, 329.305],
  ["M9", 244.545, 333.305],
  ["M9", 244.545, 337.305],
  ["M9", 244.545, 341.305],
  ["M9", 244.545, 345.305],
  ["M9", 244.545, 379.305],
  ["M9", 244.545, 383.305],
  ["M9", 244.545, 387.305],
  ["M9", 244.545, 391.305],
  ["M9", 244.545, 395.305],
  ["M9", 244.545, 429.305],
  ["M9", 244.545, 433.305],
  ["M9", 244.545, 437.305],
  ["M9", 244.545, 441.305],
  ["M9", 244.545, 445.305],
  ["M9", 244.545, 479.305],
  ["M9", 244.545, 483.305],
  ["M9", 244.545, 487.305],
  ["M9", 244.545, 491.305],
  ["M9", 244.545, 495.305],
]
