# Supply bump sites of the top, written by flow/menkalinan_pf/floorplan.tcl
# (bumps.toml in the top's build folder) for the die of the committed floorplan.
# Write it again when the die or the M9 straps change.
[power]
sources.VDD = [
  ["M9", 34.280, 17.000],
  ["M9", 34.280, 21.000],
  ["M9", 34.280, 25.000],
  ["M9", 34.280, 29.000],
  ["M9", 34.280, 33.000],
  ["M9", 34.280, 67.000],
  ["M9", 34.280, 71.000],
  ["M9", 34.280, 75.000],
  ["M9", 34.280, 79.000],
  ["M9", 34.280, 83.000],
  ["M9", 34.280, 117.000],
  ["M9", 34.280, 121.000],
  ["M9", 34.280, 125.000],
  ["M9", 34.280, 129.000],
  ["M9", 34.280, 133.000],
  ["M9", 34.280, 167.000],
  ["M9", 34.280, 171.000],
  ["M9", 34.280, 175.000],
  ["M9", 34.280, 179.000],
  ["M9", 34.280, 183.000],
  ["M9", 34.280, 217.000],
  ["M9", 34.280, 221.000],
  ["M9", 34.280, 225.000],
  ["M9", 34.280, 229.000],
  ["M9", 34.280, 233.000],
  ["M9", 34.280, 267.000],
  ["M9", 34.280, 271.000],
  ["M9", 34.280, 275.000],
  ["M9", 34.280, 279.000],
  ["M9", 34.280, 283.000],
  ["M9", 34.280, 317.000],
  ["M9", 34.280, 321.000],
  ["M9", 34.280, 325.000],
  ["M9", 34.280, 329.000],
  ["M9", 34.280, 333.000],
  ["M9", 34.280, 367.000],
  ["M9", 34.280, 371.000],
  ["M9", 34.280, 375.000],
  ["M9", 34.280, 379.000],
  ["M9", 34.280, 383.000],
  ["M9", 34.280, 417.000],
  ["M9", 34.280, 421.000],
  ["M9", 34.280, 425.000],
  ["M9", 34.280, 429.000],
  ["M9", 34.280, 433.000],
  ["M9", 34.280, 467.000],
  ["M9", 34.280, 471.000],
  ["M9", 34.280, 475.000],
  ["M9", 34.280, 479.000],
  ["M9", 34.280, 483.000],
  ["M9", 34.280, 517.000],
  ["M9", 34.280, 521.000],
  ["M9", 34.280, 525.000],
  ["M9", 34.280, 529.000],
  ["M9", 34.280, 533.000],
  ["M9", 84.280, 17.000],
  ["M9", 84.280, 21.000],
  ["M9", 84.280, 25.000],
  ["M9", 84.280, 29.000],
  ["M9", 84.280, 33.000],
  ["M9", 84.280, 67.000],
  ["M9", 84.280, 71.000],
  ["M9", 84.280, 75.000],
  ["M9", 84.280, 79.000],
  ["M9", 84.280, 83.000],
  ["M9", 84.280, 117.000],
  ["M9", 84.280, 121.000],
  ["M9", 84.280, 125.000],
  ["M9", 84.280, 129.000],
  ["M9", 84.280, 133.000],
  ["M9", 84.280, 167.000],
  ["M9", 84.280, 171.000],
  ["M9", 84.280, 175.000],
  ["M9", 84.280, 179.000],
  ["M9", 84.280, 183.000],
  ["M9", 84.280, 217.000],
  ["M9", 84.280, 221.000],
  ["M9", 84.280, 225.000],
  ["M9", 84.280, 229.000],
  ["M9", 84.280, 233.000],
  ["M9", 84.280, 267.000],
  ["M9", 84.280, 271.000],
  ["M9", 84.280, 275.000],
  ["M9", 84.280, 279.000],
  ["M9", 84.280, 283.000],
  ["M9", 84.280, 317.000],
  ["M9", 84.280, 321.000],
  ["M9", 84.280, 325.000],
  ["M9", 84.280, 329.000],
  ["M9", 84.280, 333.000],
  ["M9", 84.280, 367.000],
  ["M9", 84.280, 371.000],
  ["M9", 84.280, 375.000],
  ["M9", 84.280, 379.000],
  ["M9", 84.280, 383.000],
  ["M9", 84.280, 417.000],
  ["M9", 84.280, 421.000],
  ["M9", 84.280, 425.000],
  ["M9", 84.280, 429.000],
  ["M9", 84.280, 433.000],
  ["M9", 84.280, 467.000],
  ["M9", 84.280, 471.000],
  ["M9", 84.280, 475.000],
  ["M9", 84.280, 479.000],
  ["M9", 84.280, 483.000],
  ["M9", 84.280, 517.000],
  ["M9", 84.280, 521.000],
  ["M9", 84.280, 525.000],
  ["M9", 84.280, 529.000],
  ["M9", 84.280, 533.000],
  ["M9", 134.280, 17.000],
  ["M9", 134.280, 21.000],
  ["M9", 134.280, 25.000],
  ["M9", 134.280, 29.000],
  ["M9", 134.280, 33.000],
  ["M9", 134.280, 67.000],
  ["M9", 134.280, 71.000],
  ["M9", 134.280, 75.000],
  ["M9", 134.280, 79.000],
  ["M9", 134.280, 83.000],
  ["M9", 134.280, 117.000],
  ["M9", 134.280, 121.000],
  ["M9", 134.280, 125.000],
  ["M9", 134.280, 129.000],
  ["M9", 134.280, 133.000],
  ["M9", 134.280, 167.000],
  ["M9", 134.280, 171.000],
  ["M9", 134.280, 175.000],
  ["M9", 134.280, 179.000],
  ["M9", 134.280, 183.000],
  ["M9", 134.280, 217.000],
  ["M9", 134.280, 221.000],
  ["M9", 134.280, 225.000],
  ["M9", 134.280, 229.000],
  ["M9", 134.280, 233.000],
  ["M9", 134.280, 267.000],
  ["M9", 134.280, 271.000],
  ["M9", 134.280, 275.000],
  ["M9", 134.280, 279.000],
  ["M9", 134.280, 283.000],
  ["M9", 134.280, 317.000],
  ["M9", 134.280, 321.000],
  ["M9", 134.280, 325.000],
  ["M9", 134.280, 329.000],
  ["M9", 134.280, 333.000],
  ["M9", 134.280, 367.000],
  ["M9", 134.280, 371.000],
  ["M9", 134.280, 375.000],
  ["M9", 134.280, 379.000],
  ["M9", 134.280, 383.000],
  ["M9", 134.280, 417.000],
  ["M9", 134.280, 421.000],
  ["M9", 134.280, 425.000],
  ["M9", 134.280, 429.000],
  ["M9", 134.280, 433.000],
  ["M9", 134.280, 467.000],
  ["M9", 134.280, 471.000],
  ["M9", 134.280, 475.000],
  ["M9", 134.280, 479.000],
  ["M9", 134.280, 483.000],
  ["M9", 134.280, 517.000],
  ["M9", 134.280, 521.000],
  ["M9", 134.280, 525.000],
  ["M9", 134.280, 529.000],
  ["M9", 134.280, 533.000],
  ["M9", 184.280, 17.000],
  ["M9", 184.280, 21.000],
  ["M9", 184.280, 25.000],
  ["M9", 184.280, 29.000],
  ["M9", 184.280, 33.000],
  ["M9", 184.280, 67.000],
  ["M9", 184.280, 71.000],
  ["M9", 184.280, 75.000],
  ["M9", 184.280, 79.000],
  ["M9", 184.280, 83.000],
  ["M9", 184.280, 117.000],
  ["M9", 184.280, 121.000],
  ["M9", 184.280, 125.000],
  ["M9", 184.280, 129.000],
  ["M9", 184.280, 133.000],
  ["M9", 184.280, 167.000],
  ["M9", 184.280, 171.000],
  ["M9", 184.280, 175.000],
  ["M9", 184.280, 179.000],
  ["M9", 184.280, 183.000],
  ["M9", 184.280, 217.000],
  ["M9", 184.280, 221.000],
  ["M9", 184.280, 225.000],
  ["M9", 184.280, 229.000],
  ["M9", 184.280, 233.000],
  ["M9", 184.280, 267.000],
  ["M9", 184.280, 271.000],
  ["M9", 184.280, 275.000],
  ["M9", 184.280, 279.000],
  ["M9", 184.280, 283.000],
  ["M9", 184.280, 317.000],
  ["M9", 184.280, 321.000],
  ["M9", 184.280, 325.000],
  ["M9", 184.280, 329.000],
  ["M9", 184.280, 333.000],
  ["M9", 184.280, 367.000],
  ["M9", 184.280, 371.000],
  ["M9", 184.280, 375.000],
  ["M9", 184.280, 379.000],
  ["M9", 184.280, 383.000],
  ["M9", 184.280, 417.000],
  ["M9", 184.280, 421.000],
  ["M9", 184.280, 425.000],
  ["M9", 184.280, 429.000],
  ["M9", 184.280, 433.000],
  ["M9", 184.280, 467.000],
  ["M9", 184.280, 471.000],
  ["M9", 184.280, 475.000],
  ["M9", 184.280, 479.000],
  ["M9", 184.280, 483.000],
  ["M9", 184.280, 517.000],
  ["M9", 184.280, 521.000],
  ["M9", 184.280, 525.000],
  ["M9", 184.280, 529.000],
  ["M9", 184.280, 533.000],
  ["M9", 234.280, 17.000],
  ["M9", 234.280, 21.000],
  ["M9", 234.280, 25.000],
  ["M9", 234.280, 29.000],
  ["M9", 234.280, 33.000],
  ["M9", 234.280, 67.000],
  ["M9", 234.280, 71.000],
  ["M9", 234.280, 75.000],
  ["M9", 234.280, 79.000],
  ["M9", 234.280, 83.000],
  ["M9", 234.280, 117.000],
  ["M9", 234.280, 121.000],
  ["M9", 234.280, 125.000],
  ["M9", 234.280, 129.000],
  ["M9", 234.280, 133.000],
  ["M9", 234.280, 167.000],
  ["M9", 234.280, 171.000],
  ["M9", 234.280, 175.000],
  ["M9", 234.280, 179.000],
  ["M9", 234.280, 183.000],
  ["M9", 234.280, 217.000],
  ["M9", 234.280, 221.000],
  ["M9", 234.280, 225.000],
  ["M9", 234.280, 229.000],
  ["M9", 234.280, 233.000],
  ["M9", 234.280, 267.000],
  ["M9", 234.280, 271.000],
  ["M9", 234.280, 275.000],
  ["M9", 234.280, 279.000],
  ["M9", 234.280, 283.000],
  ["M9", 234.280, 317.000],
  ["M9", 234.280, 321.000],
  ["M9", 234.280, 325.000],
  ["M9", 234.280, 329.000],
  ["M9", 234.280, 333.000],
  ["M9", 234.280, 367.000],
  ["M9", 234.280, 371.000],
  ["M9", 234.280, 375.000],
  ["M9", 234.280, 379.000],
  ["M9", 234.280, 383.000],
  ["M9", 234.280, 417.000],
  ["M9", 234.280, 421.000],
  ["M9", 234.280, 425.000],
  ["M9", 234.280, 429.000],
  ["M9", 234.280, 433.000],
  ["M9", 234.280, 467.000],
  ["M9", 234.280, 471.000],
  ["M9", 234.280, 475.000],
  ["M9", 234.280, 479.000],
  ["M9", 234.280, 483.000],
  ["M9", 234.280, 517.000],
  ["M9", 234.280, 521.000],
  ["M9", 234.280, 525.000],
  ["M9", 234.280, 529.000],
  ["M9", 234.280, 533.000],
  ["M9", 284.280, 17.000],
  ["M9", 284.280, 21.000],
  ["M9", 284.280, 25.000],
  ["M9", 284.280, 29.000],
  ["M9", 284.280, 33.000],
  ["M9", 284.280, 67.000],
  ["M9", 284.280, 71.000],
  ["M9", 284.280, 75.000],
  ["M9", 284.280, 79.000],
  ["M9", 284.280, 83.000],
  ["M9", 284.280, 117.000],
  ["M9", 284.280, 121.000],
  ["M9", 284.280, 125.000],
  ["M9", 284.280, 129.000],
  ["M9", 284.280, 133.000],
  ["M9", 284.280, 167.000],
  ["M9", 284.280, 171.000],
  ["M9", 284.280, 175.000],
  ["M9", 284.280, 179.000],
  ["M9", 284.280, 183.000],
  ["M9", 284.280, 217.000],
  ["M9", 284.280, 221.000],
  ["M9", 284.280, 225.000],
  ["M9", 284.280, 229.000],
  ["M9", 284.280, 233.000],
  ["M9", 284.280, 267.000],
  ["M9", 284.280, 271.000],
  ["M9", 284.280, 275.000],
  ["M9", 284.280, 279.000],
  ["M9", 284.280, 283.000],
  ["M9", 284.280, 317.000],
  ["M9", 284.280, 321.000],
  ["M9", 284.280, 325.000],
  ["M9", 284.280, 329.000],
  ["M9", 284.280, 333.000],
  ["M9", 284.280, 367.000],
  ["M9", 284.280, 371.000],
  ["M9", 284.280, 375.000],
  ["M9", 284.280, 379.000],
  ["M9", 284.280, 383.000],
  ["M9", 284.280, 417.000],
  ["M9", 284.280, 421.000],
  ["M9", 284.280, 425.000],
  ["M9", 284.280, 429.000],
  ["M9", 284.280, 433.000],
  ["M9", 284.280, 467.000],
  ["M9", 284.280, 471.000],
  ["M9", 284.280, 475.000],
  ["M9", 284.280, 479.000],
  ["M9", 284.280, 483.000],
  ["M9", 284.280, 517.000],
  ["M9", 284.280, 521.000],
  ["M9", 284.280, 525.000],
  ["M9", 284.280, 529.000],
  ["M9", 284.280, 533.000],
]
sources.VSS = [
  ["M9", 56.080, 42.000],
  ["M9", 56.080, 46.000],
  ["M9", 56.080, 50.000],
  ["M9", 56.080, 54.000],
  ["M9", 56.080, 58.000],
  ["M9", 56.080, 92.000],
  ["M9", 56.080, 96.000],
  ["M9", 56.080, 100.000],
  ["M9", 56.080, 104.000],
  ["M9", 56.080, 108.000],
  ["M9", 56.080, 142.000],
  ["M9", 56.080, 146.000],
  ["M9", 56.080, 150.000],
  ["M9", 56.080, 154.000],
  ["M9", 56.080, 158.000],
  ["M9", 56.080, 192.000],
  ["M9", 56.080, 196.000],
  ["M9", 56.080, 200.000],
  ["M9", 56.080, 204.000],
  ["M9", 56.080, 208.000],
  ["M9", 56.080, 242.000],
  ["M9", 56.080, 246.000],
  ["M9", 56.080, 250.000],
  ["M9", 56.080, 254.000],
  ["M9", 56.080, 258.000],
  ["M9", 56.080, 292.000],
  ["M9", 56.080, 296.000],
  ["M9", 56.080, 300.000],
  ["M9", 56.080, 304.000],
  ["M9", 56.080, 308.000],
  ["M9", 56.080, 342.000],
  ["M9", 56.080, 346.000],
  ["M9", 56.080, 350.000],
  ["M9", 56.080, 354.000],
  ["M9", 56.080, 358.000],
  ["M9", 56.080, 392.000],
  ["M9", 56.080, 396.000],
  ["M9", 56.080, 400.000],
  ["M9", 56.080, 404.000],
  ["M9", 56.080, 408.000],
  ["M9", 56.080, 442.000],
  ["M9", 56.080, 446.000],
  ["M9", 56.080, 450.000],
  ["M9", 56.080, 454.000],
  ["M9", 56.080, 458.000],
  ["M9", 56.080, 492.000],
  ["M9", 56.080, 496.000],
  ["M9", 56.080, 500.000],
  ["M9", 56.080, 504.000],
  ["M9", 56.080, 508.000],
  ["M9", 106.080, 42.000],
  ["M9", 106.080, 46.000],
  ["M9", 106.080, 50.000],
  ["M9", 106.080, 54.000],
  ["M9", 106.080, 58.000],
  ["M9", 106.080, 92.000],
  ["M9", 106.080, 96.000],
  ["M9", 106.080, 100.000],
  ["M9", 106.080, 104.000],
  ["M9", 106.080, 108.000],
  ["M9", 106.080, 142.000],
  ["M9", 106.080, 146.000],
  ["M9", 106.080, 150.000],
  ["M9", 106.080, 154.000],
  ["M9", 106.080, 158.000],
  ["M9", 106.080, 192.000],
  ["M9", 106.080, 196.000],
  ["M9", 106.080, 200.000],
  ["M9", 106.080, 204.000],
  ["M9", 106.080, 208.000],
  ["M9", 106.080, 242.000],
  ["M9", 106.080, 246.000],
  ["M9", 106.080, 250.000],
  ["M9", 106.080, 254.000],
  ["M9", 106.080, 258.000],
  ["M9", 106.080, 292.000],
  ["M9", 106.080, 296.000],
  ["M9", 106.080, 300.000],
  ["M9", 106.080, 304.000],
  ["M9", 106.080, 308.000],
  ["M9", 106.080, 342.000],
  ["M9", 106.080, 346.000],
  ["M9", 106.080, 350.000],
  ["M9", 106.080, 354.000],
  ["M9", 106.080, 358.000],
  ["M9", 106.080, 392.000],
  ["M9", 106.080, 396.000],
  ["M9", 106.080, 400.000],
  ["M9", 106.080, 404.000],
  ["M9", 106.080, 408.000],
  ["M9", 106.080, 442.000],
  ["M9", 106.080, 446.000],
  ["M9", 106.080, 450.000],
  ["M9", 106.080, 454.000],
  ["M9", 106.080, 458.000],
  ["M9", 106.080, 492.000],
  ["M9", 106.080, 496.000],
  ["M9", 106.080, 500.000],
  ["M9", 106.080, 504.000],
  ["M9", 106.080, 508.000],
  ["M9", 156.080, 42.000],
  ["M9", 156.080, 46.000],
  ["M9", 156.080, 50.000],
  ["M9", 156.080, 54.000],
  ["M9", 156.080, 58.000],
  ["M9", 156.080, 92.000],
  ["M9", 156.080, 96.000],
  ["M9", 156.080, 100.000],
  ["M9", 156.080, 104.000],
  ["M9", 156.080, 108.000],
  ["M9", 156.080, 142.000],
  ["M9", 156.080, 146.000],
  ["M9", 156.080, 150.000],
  ["M9", 156.080, 154.000],
  ["M9", 156.080, 158.000],
  ["M9", 156.080, 192.000],
  ["M9", 156.080, 196.000],
  ["M9", 156.080, 200.000],
  ["M9", 156.080, 204.000],
  ["M9", 156.080, 208.000],
  ["M9", 156.080, 242.000],
  ["M9", 156.080, 246.000],
  ["M9", 156.080, 250.000],
  ["M9", 156.080, 254.000],
  ["M9", 156.080, 258.000],
  ["M9", 156.080, 292.000],
  ["M9", 156.080, 296.000],
  ["M9", 156.080, 300.000],
  ["M9", 156.080, 304.000],
  ["M9", 156.080, 308.000],
  ["M9", 156.080, 342.000],
  ["M9", 156.080, 346.000],
  ["M9", 156.080, 350.000],
  ["M9", 156.080, 354.000],
  ["M9", 156.080, 358.000],
  ["M9", 156.080, 392.000],
  ["M9", 156.080, 396.000],
  ["M9", 156.080, 400.000],
  ["M9", 156.080, 404.000],
  ["M9", 156.080, 408.000],
  ["M9", 156.080, 442.000],
  ["M9", 156.080, 446.000],
  ["M9", 156.080, 450.000],
  ["M9", 156.080, 454.000],
  ["M9", 156.080, 458.000],
  ["M9", 156.080, 492.000],
  ["M9", 156.080, 496.000],
  ["M9", 156.080, 500.000],
  ["M9", 156.080, 504.000],
  ["M9", 156.080, 508.000],
  ["M9", 206.080, 42.000],
  ["M9", 206.080, 46.000],
  ["M9", 206.080, 50.000],
  ["M9", 206.080, 54.000],
  ["M9", 206.080, 58.000],
  ["M9", 206.080, 92.000],
  ["M9", 206.080, 96.000],
  ["M9", 206.080, 100.000],
  ["M9", 206.080, 104.000],
  ["M9", 206.080, 108.000],
  ["M9", 206.080, 142.000],
  ["M9", 206.080, 146.000],
  ["M9", 206.080, 150.000],
  ["M9", 206.080, 154.000],
  ["M9", 206.080, 158.000],
  ["M9", 206.080, 192.000],
  ["M9", 206.080, 196.000],
  ["M9", 206.080, 200.000],
  ["M9", 206.080, 204.000],
  ["M9", 206.080, 208.000],
  ["M9", 206.080, 242.000],
  ["M9", 206.080, 246.000],
  ["M9", 206.080, 250.000],
  ["M9", 206.080, 254.000],
  ["M9", 206.080, 258.000],
  ["M9", 206.080, 292.000],
  ["M9", 206.080, 296.000],
  ["M9", 206.080, 300.000],
  ["M9", 206.080, 304.000],
  ["M9", 206.080, 308.000],
  ["M9", 206.080, 342.000],
  ["M9", 206.080, 346.000],
  ["M9", 206.080, 350.000],
  ["M9", 206.080, 354.000],
  ["M9", 206.080, 358.000],
  ["M9", 206.080, 392.000],
  ["M9", 206.080, 396.000],
  ["M9", 206.080, 400.000],
  ["M9", 206.080, 404.000],
  ["M9", 206.080, 408.000],
  ["M9", 206.080, 442.000],
  ["M9", 206.080, 446.000],
  ["M9", 206.080, 450.000],
  ["M9", 206.080, 454.000],
  ["M9", 206.080, 458.000],
  ["M9", 206.080, 492.000],
  ["M9", 206.080, 496.000],
  ["M9", 206.080, 500.000],
  ["M9", 206.080, 504.000],
  ["M9", 206.080, 508.000],
  ["M9", 256.080, 42.000],
  ["M9", 256.080, 46.000],
  ["M9", 256.080, 50.000],
  ["M9", 256.080, 54.000],
  ["M9", 256.080, 58.000],
  ["M9", 256.080, 92.000],
  ["M9", 256.080, 96.000],
  ["M9", 256.080, 100.000],
  ["M9", 256.080, 104.000],
  ["M9", 256.080, 108.000],
  ["M9", 256.080, 142.000],
  ["M9", 256.080, 146.000],
  ["M9", 256.080, 150.000],
  ["M9", 256.080, 154.000],
  ["M9", 256.080, 158.000],
  ["M9", 256.080, 192.000],
  ["M9", 256.080, 196.000],
  ["M9", 256.080, 200.000],
  ["M9", 256.080, 204.000],
  ["M9", 256.080, 208.000],
  ["M9", 256.080, 242.000],
  ["M9", 256.080, 246.000],
  ["M9", 256.080, 250.000],
  ["M9", 256.080, 254.000],
  ["M9", 256.080, 258.000],
  ["M9", 256.080, 292.000],
  ["M9", 256.080, 296.000],
  ["M9", 256.080, 300.000],
  ["M9", 256.080, 304.000],
  ["M9", 256.080, 308.000],
  ["M9", 256.080, 342.000],
  ["M9", 256.080, 346.000],
  ["M9", 256.080, 350.000],
  ["M9", 256.080, 354.000],
  ["M9", 256.080, 358.000],
  ["M9", 256.080, 392.000],
  ["M9", 256.080, 396.000],
  ["M9", 256.080, 400.000],
  ["M9", 256.080, 404.000],
  ["M9", 256.080, 408.000],
  ["M9", 256.080, 442.000],
  ["M9", 256.080, 446.000],
  ["M9", 256.080, 450.000],
  ["M9", 256.080, 454.000],
  ["M9", 256.080, 458.000],
  ["M9", 256.080, 492.000],
  ["M9", 256.080, 496.000],
  ["M9", 256.080, 500.000],
  ["M9", 256.080, 504.000],
  ["M9", 256.080, 508.000],
]
