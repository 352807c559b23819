# dpa_top bump array of release 1.4

# feed points that model the core's bump array
# Written by flow/dpa_top/bump_points.py from build/dpa_top-fix/final/dpa_top.def: bumps
# at a 60 um pitch, each fed over a pad 16 um across.
[power]
sources.VDD = [
  ["M9", 23.0, 26.1], ["M9", 23.0, 30.0], ["M9", 23.0, 33.9], ["M9", 29.0, 22.1], ["M9", 29.0, 26.0],
  ["M9", 29.0, 30.0], ["M9", 29.0, 34.0], ["M9", 29.0, 37.9], ["M9", 35.0, 23.8], ["M9", 35.0, 26.9],
  ["M9", 35.0, 30.0], ["M9", 35.0, 33.1], ["M9", 35.0, 36.2], ["M9", 83.0, 26.1], ["M9", 83.0, 30.0],
  ["M9", 83.0, 33.9], ["M9", 89.0, 22.1], ["M9", 89.0, 26.0], ["M9", 89.0, 30.0], ["M9", 89.0, 34.0],
  ["M9", 89.0, 37.9], ["M9", 95.0, 23.8], ["M9", 95.0, 26.9], ["M9", 95.0, 30.0], ["M9", 95.0, 33.1],
  ["M9", 95.0, 36.2], ["M9", 143.0, 26.1], ["M9", 143.0, 30.0], ["M9", 143.0, 33.9], ["M9", 149.0, 22.1],
  ["M9", 149.0, 26.0], ["M9", 149.0, 30.0], ["M9", 149.0, 34.0], ["M9", 149.0, 37.9], ["M9", 155.0, 23.8],
  ["M9", 155.0, 26.9], ["M9", 155.0, 30.0], ["M9", 155.0, 33.1], ["M9", 155.0, 36.2], ["M9", 203.0, 26.1],
  ["M9", 203.0, 30.0], ["M9", 203.0, 33.9], ["M9", 209.0, 22.1], ["M9", 209.0, 26.0], ["M9", 209.0, 30.0],
  ["M9", 209.0, 34.0], ["M9", 209.0, 37.9], ["M9", 215.0, 23.8], ["M9", 215.0, 26.9], ["M9", 215.0, 30.0],
  ["M9", 215.0, 33.1], ["M9", 215.0, 36.2], ["M9", 263.0, 26.1], ["M9", 263.0, 30.0], ["M9", 263.0, 33.9],
  ["M9", 269.0, 22.1], ["M9", 269.0, 26.0], ["M9", 269.0, 30.0], ["M9", 269.0, 34.0], ["M9", 269.0, 37.9],
  ["M9", 275.0, 23.8], ["M9", 275.0, 26.9], ["M9", 275.0, 30.0], ["M9", 275.0, 33.1], ["M9", 275.0, 36.2],
  ["M9", 323.0, 26.1], ["M9", 323.0, 30.0], ["M9", 323.0, 33.9], ["M9", 329.0, 22.1], ["M9", 329.0, 26.0],
  ["M9", 329.0, 30.0], ["M9", 329.0, 34.0], ["M9", 329.0, 37.9], ["M9", 335.0, 23.8], ["M9", 335.0, 26.9],
  ["M9", 335.0, 30.0], ["M9", 335.0, 33.1], ["M9", 335.0, 36.2], ["M9", 383.0, 26.1], ["M9", 383.0, 30.0],
  ["M9", 383.0, 33.9], ["M9", 389.0, 22.1], ["M9", 389.0, 26.0], ["M9", 389.0, 30.0], ["M9", 389.0, 34.0],
  ["M9", 389.0, 37.9], ["M9", 395.0, 23.8], ["M9", 395.0, 26.9], ["M9", 395.0, 30.0], ["M9", 395.0, 33.1],
  ["M9", 395.0, 36.2], ["M9", 443.0, 26.1], ["M9", 443.0, 30.0], ["M9", 443.0, 33.9], ["M9", 449.0, 22.1],
  ["M9", 449.0, 26.0], ["M9", 449.0, 30.0], ["M9", 449.0, 34.0], ["M9", 449.0, 37.9], ["M9", 23.0, 86.1],
  ["M9", 23.0, 90.0], ["M9", 23.0, 93.9], ["M9", 29.0, 82.1], ["M9", 29.0, 86.0], ["M9", 29.0, 90.0],
  ["M9", 29.0, 94.0], ["M9", 29.0, 97.9], ["M9", 35.0, 83.8], ["M9", 35.0, 86.9], ["M9", 35.0, 90.0],
  ["M9", 35.0, 93.1], ["M9", 35.0, 96.2], ["M9", 83.0, 86.1], ["M9", 83.0, 90.0], ["M9", 83.0, 93.9],
  ["M9", 89.0, 82.1], ["M9", 89.0, 86.0], ["M9", 89.0, 90.0], ["M9", 89.0, 94.0], ["M9", 89.0, 97.9],
  ["M9", 95.0, 83.8], ["M9", 95.0, 86.9], ["M9", 95.0, 90.0], ["M9", 95.0, 93.1], ["M9", 95.0, 96.2],
  ["M9", 143.0, 86.1], ["M9", 143.0, 90.0], ["M9", 143.0, 93.9], ["M9", 149.0, 82.1], ["M9", 149.0, 86.0],
  ["M9", 149.0, 90.0], ["M9", 149.0, 94.0], ["M9", 149.0, 97.9], ["M9", 155.0, 83.8], ["M9", 155.0, 86.9],
  ["M9", 155.0, 90.0], ["M9", 155.0, 93.1], ["M9", 155.0, 96.2], ["M9", 203.0, 86.1], ["M9", 203.0, 90.0],
  ["M9", 203.0, 93.9], ["M9", 209.0, 82.1], ["M9", 209.0, 86.0], ["M9", 209.0, 90.0], ["M9", 209.0, 94.0],
  ["M9", 209.0, 97.9], ["M9", 215.0, 83.8], ["M9", 215.0, 86.9], ["M9", 215.0, 90.0], ["M9", 215.0, 93.1],
  ["M9", 215.0, 96.2], ["M9", 263.0, 86.1], ["M9", 263.0, 90.0], ["M9", 263.0, 93.9], ["M9", 269.0, 82.1],
  ["M9", 269.0, 86.0], ["M9", 269.0, 90.0], ["M9", 269.0, 94.0], ["M9", 269.0, 97.9], ["M9", 275.0, 83.8],
  ["M9", 275.0, 86.9], ["M9", 275.0, 90.0], ["M9", 275.0, 93.1], ["M9", 275.0, 96.2], ["M9", 323.0, 86.1],
  ["M9", 323.0, 90.0], ["M9", 323.0, 93.9], ["M9", 329.0, 82.1], ["M9", 329.0, 86.0], ["M9", 329.0, 90.0],
  ["M9", 329.0, 94.0], ["M9", 329.0, 97.9], ["M9", 335.0, 83.8], ["M9", 335.0, 86.9], ["M9", 335.0, 90.0],
  ["M9", 335.0, 93.1], ["M9", 335.0, 96.2], ["M9", 383.0, 86.1], ["M9", 383.0, 90.0], ["M9", 383.0, 93.9],
  ["M9", 389.0, 82.1], ["M9", 389.0, 86.0], ["M9", 389.0, 90.0], ["M9", 389.0, 94.0], ["M9", 389.0, 97.9],
  ["M9", 395.0, 83.8], ["M9", 395.0, 86.9], ["M9", 395.0, 90.0], ["M9", 395.0, 93.1], ["M9", 395.0, 96.2],
  ["M9", 443.0, 86.1], ["M9", 443.0, 90.0], ["M9", 443.0, 93.9], ["M9", 449.0, 82.1], ["M9", 449.0, 86.0],
  ["M9", 449.0, 90.0], ["M9", 449.0, 94.0], ["M9", 449.0, 97.9], ["M9", 23.0, 146.1], ["M9", 23.0, 150.0],
  ["M9", 23.0, 153.9], ["M9", 29.0, 142.1], ["M9", 29.0, 146.0], ["M9", 29.0, 150.0], ["M9", 29.0, 154.0],
  ["M9", 29.0, 157.9], ["M9", 35.0, 143.8], ["M9", 35.0, 146.9], ["M9", 35.0, 150.0], ["M9", 35.0, 153.1],
  ["M9", 35.0, 156.2], ["M9", 83.0, 146.1], ["M9", 83.0, 150.0], ["M9", 83.0, 153.9], ["M9", 89.0, 142.1],
  ["M9", 89.0, 146.0], ["M9", 89.0, 150.0], ["M9", 89.0, 154.0], ["M9", 89.0, 157.9], ["M9", 95.0, 143.8],
  ["M9", 95.0, 146.9], ["M9", 95.0, 150.0], ["M9", 95.0, 153.1], ["M9", 95.0, 156.2], ["M9", 143.0, 146.1],
  ["M9", 143.0, 150.0], ["M9", 143.0, 153.9], ["M9", 149.0, 142.1], ["M9", 149.0, 146.0], ["M9", 149.0, 150.0],
  ["M9", 149.0, 154.0], ["M9", 149.0, 157.9], ["M9", 155.0, 143.8], ["M9", 155.0, 146.9], ["M9", 155.0, 150.0],
  ["M9", 155.0, 153.1], ["M9", 155.0, 156.2], ["M9", 203.0, 146.1], ["M9", 203.0, 150.0], ["M9", 203.0, 153.9],
  ["M9", 209.0, 142.1], ["M9", 209.0, 146.0], ["M9", 209.0, 150.0], ["M9", 209.0, 154.0], ["M9", 209.0, 157.9],
  ["M9", 215.0, 143.8], ["M9", 215.0, 146.9], ["M9", 215.0, 150.0], ["M9", 215.0, 153.1], ["M9", 215.0, 156.2],
  ["M9", 263.0, 146.1], ["M9", 263.0, 150.0], ["M9", 263.0, 153.9], ["M9", 269.0, 142.1], ["M9", 269.0, 146.0],
  ["M9", 269.0, 150.0], ["M9", 269.0, 154.0], ["M9", 269.0, 157.9], ["M9", 275.0, 143.8], ["M9", 275.0, 146.9],
  ["M9", 275.0, 150.0], ["M9", 275.0, 153.1], ["M9", 275.0, 156.2], ["M9", 323.0, 146.1], ["M9", 323.0, 150.0],
  ["M9", 323.0, 153.9], ["M9", 329.0, 142.1], ["M9", 329.0, 146.0], ["M9", 329.0, 150.0], ["M9", 329.0, 154.0],
  ["M9", 329.0, 157.9], ["M9", 335.0, 143.8], ["M9", 335.0, 146.9], ["M9", 335.0, 150.0], ["M9", 335.0, 153.1],
  ["M9", 335.0, 156.2], ["M9", 383.0, 146.1], ["M9", 383.0, 150.0], ["M9", 383.0, 153.9], ["M9", 389.0, 142.1],
  ["M9", 389.0, 146.0], ["M9", 389.0, 150.0], ["M9", 389.0, 154.0], ["M9", 389.0, 157.9], ["M9", 395.0, 143.8],
  ["M9", 395.0, 146.9], ["M9", 395.0, 150.0], ["M9", 395.0, 153.1], ["M9", 395.0, 156.2], ["M9", 443.0, 146.1],
  ["M9", 443.0, 150.0], ["M9", 443.0, 153.9], ["M9", 449.0, 142.1], ["M9", 449.0, 146.0], ["M9", 449.0, 150.0],
  ["M9", 449.0, 154.0], ["M9", 449.0, 157.9], ["M9", 23.0, 206.1], ["M9", 23.0, 210.0], ["M9", 23.0, 213.9],
  ["M9", 29.0, 202.1], ["M9", 29.0, 206.0], ["M9", 29.0, 210.0], ["M9", 29.0, 214.0], ["M9", 29.0, 217.9],
  ["M9", 35.0, 203.8], ["M9", 35.0, 206.9], ["M9", 35.0, 210.0], ["M9", 35.0, 213.1], ["M9", 35.0, 216.2],
  ["M9", 83.0, 206.1], ["M9", 83.0, 210.0], ["M9", 83.0, 213.9], ["M9", 89.0, 202.1], ["M9", 89.0, 206.0],
  ["M9", 89.0, 210.0], ["M9", 89.0, 214.0], ["M9", 89.0, 217.9], ["M9", 95.0, 203.8], ["M9", 95.0, 206.9],
  ["M9", 95.0, 210.0], ["M9", 95.0, 213.1], ["M9", 95.0, 216.2], ["M9", 143.0, 206.1], ["M9", 143.0, 210.0],
  ["M9", 143.0, 213.9], ["M9", 149.0, 202.1], ["M9", 149.0, 206.0], ["M9", 149.0, 210.0], ["M9", 149.0, 214.0],
  ["M9", 149.0, 217.9], ["M9", 155.0, 203.8], ["M9", 155.0, 206.9], ["M9", 155.0, 210.0], ["M9", 155.0, 213.1],
  ["M9", 155.0, 216.2], ["M9", 203.0, 206.1], ["M9", 203.0, 210.0], ["M9", 203.0, 213.9], ["M9", 209.0, 202.1],
  ["M9", 209.0, 206.0], ["M9", 209.0, 210.0], ["M9", 209.0, 214.0], ["M9", 209.0, 217.9], ["M9", 215.0, 203.8],
  ["M9", 215.0, 206.9], ["M9", 215.0, 210.0], ["M9", 215.0, 213.1], ["M9", 215.0, 216.2], ["M9", 263.0, 206.1],
  ["M9", 263.0, 210.0], ["M9", 263.0, 213.9], ["M9", 269.0, 202.1], ["M9", 269.0, 206.0], ["M9", 269.0, 210.0],
  ["M9", 269.0, 214.0], ["M9", 269.0, 217.9], ["M9", 275.0, 203.8], ["M9", 275.0, 206.9], ["M9", 275.0, 210.0],
  ["M9", 275.0, 213.1], ["M9", 275.0, 216.2], ["M9", 323.0, 206.1], ["M9", 323.0, 210.0], ["M9", 323.0, 213.9],
  ["M9", 329.0, 202.1], ["M9", 329.0, 206.0], ["M9", 329.0, 210.0], ["M9", 329.0, 214.0], ["M9", 329.0, 217.9],
  ["M9", 335.0, 203.8], ["M9", 335.0, 206.9], ["M9", 335.0, 210.0], ["M9", 335.0, 213.1], ["M9", 335.0, 216.2],
  ["M9", 383.0, 206.1], ["M9", 383.0, 210.0], ["M9", 383.0, 213.9], ["M9", 389.0, 202.1], ["M9", 389.0, 206.0],
  ["M9", 389.0, 210.0], ["M9", 389.0, 214.0], ["M9", 389.0, 217.9], ["M9", 395.0, 203.8], ["M9", 395.0, 206.9],
  ["M9", 395.0, 210.0], ["M9", 395.0, 213.1], ["M9", 395.0, 216.2], ["M9", 443.0, 206.1], ["M9", 443.0, 210.0],
  ["M9", 443.0, 213.9], ["M9", 449.0, 202.1], ["M9", 449.0, 206.0], ["M9", 449.0, 210.0], ["M9", 449.0, 214.0],
  ["M9", 449.0, 217.9], ["M9", 23.0, 266.1], ["M9", 23.0, 270.0], ["M9", 23.0, 273.9], ["M9", 29.0, 262.1],
  ["M9", 29.0, 266.0], ["M9", 29.0, 270.0], ["M9", 29.0, 274.0], ["M9", 29.0, 277.9], ["M9", 35.0, 263.8],
  ["M9", 35.0, 266.9], ["M9", 35.0, 270.0], ["M9", 35.0, 273.1], ["M9", 35.0, 276.2], ["M9", 83.0, 266.1],
  ["M9", 83.0, 270.0], ["M9", 83.0, 273.9], ["M9", 89.0, 262.1], ["M9", 89.0, 266.0], ["M9", 89.0, 270.0],
  ["M9", 89.0, 274.0], ["M9", 89.0, 277.9], ["M9", 95.0, 263.8], ["M9", 95.0, 266.9], ["M9", 95.0, 270.0],
  ["M9", 95.0, 273.1], ["M9", 95.0, 276.2], ["M9", 143.0, 266.1], ["M9", 143.0, 270.0], ["M9", 143.0, 273.9],
  ["M9", 149.0, 262.1], ["M9", 149.0, 266.0], ["M9", 149.0, 270.0], ["M9", 149.0, 274.0], ["M9", 149.0, 277.9],
  ["M9", 155.0, 263.8], ["M9", 155.0, 266.9], ["M9", 155.0, 270.0], ["M9", 155.0, 273.1], ["M9", 155.0, 276.2],
  ["M9", 203.0, 266.1], ["M9", 203.0, 270.0], ["M9", 203.0, 273.9], ["M9", 209.0, 262.1], ["M9", 209.0, 266.0],
  ["M9", 209.0, 270.0], ["M9", 209.0, 274.0], ["M9", 209.0, 277.9], ["M9", 215.0, 263.8], ["M9", 215.0, 266.9],
  ["M9", 215.0, 270.0], ["M9", 215.0, 273.1], ["M9", 215.0, 276.2], ["M9", 263.0, 266.1], ["M9", 263.0, 270.0],
  ["M9", 263.0, 273.9], ["M9", 269.0, 262.1], ["M9", 269.0, 266.0], ["M9", 269.0, 270.0], ["M9", 269.0, 274.0],
  ["M9", 269.0, 277.9], ["M9", 275.0, 263.8], ["M9", 275.0, 266.9], ["M9", 275.0, 270.0], ["M9", 275.0, 273.1],
  ["M9", 275.0, 276.2], ["M9", 323.0, 266.1], ["M9", 323.0, 270.0], ["M9", 323.0, 273.9], ["M9", 329.0, 262.1],
  ["M9", 329.0, 266.0], ["M9", 329.0, 270.0], ["M9", 329.0, 274.0], ["M9", 329.0, 277.9], ["M9", 335.0, 263.8],
  ["M9", 335.0, 266.9], ["M9", 335.0, 270.0], ["M9", 335.0, 273.1], ["M9", 335.0, 276.2], ["M9", 383.0, 266.1],
  ["M9", 383.0, 270.0], ["M9", 383.0, 273.9], ["M9", 389.0, 262.1], ["M9", 389.0, 266.0], ["M9", 389.0, 270.0],
  ["M9", 389.0, 274.0], ["M9", 389.0, 277.9], ["M9", 395.0, 263.8], ["M9", 395.0, 266.9], ["M9", 395.0, 270.0],
  ["M9", 395.0, 273.1], ["M9", 395.0, 276.2], ["M9", 443.0, 266.1], ["M9", 443.0, 270.0], ["M9", 443.0, 273.9],
  ["M9", 449.0, 262.1], ["M9", 449.0, 266.0], ["M9", 449.0, 270.0], ["M9", 449.0, 274.0], ["M9", 449.0, 277.9],
]
sources.VSS = [
  ["M9", 2.0, 3.9], ["M9", 2.0, 7.7], ["M9", 56.0, 3.5], ["M9", 56.0, 6.9], ["M9", 62.0, 3.9],
  ["M9", 62.0, 7.7], ["M9", 116.0, 3.5], ["M9", 116.0, 6.9], ["M9", 122.0, 3.9], ["M9", 122.0, 7.7],
  ["M9", 176.0, 3.5], ["M9", 176.0, 6.9], ["M9", 182.0, 3.9], ["M9", 182.0, 7.7], ["M9", 236.0, 3.5],
  ["M9", 236.0, 6.9], ["M9", 242.0, 3.9], ["M9", 242.0, 7.7], ["M9", 296.0, 3.5], ["M9", 296.0, 6.9],
  ["M9", 302.0, 3.9], ["M9", 302.0, 7.7], ["M9", 356.0, 3.5], ["M9", 356.0, 6.9], ["M9", 362.0, 3.9],
  ["M9", 362.0, 7.7], ["M9", 416.0, 3.5], ["M9", 416.0, 6.9], ["M9", 422.0, 3.9], ["M9", 422.0, 7.7],
  ["M9", 2.0, 52.3], ["M9", 2.0, 56.1], ["M9", 2.0, 60.0], ["M9", 2.0, 63.9], ["M9", 2.0, 67.7],
  ["M9", 8.0, 60.0], ["M9", 56.0, 53.1], ["M9", 56.0, 56.5], ["M9", 56.0, 60.0], ["M9", 56.0, 63.5],
  ["M9", 56.0, 66.9], ["M9", 62.0, 52.3], ["M9", 62.0, 56.1], ["M9", 62.0, 60.0], ["M9", 62.0, 63.9],
  ["M9", 62.0, 67.7], ["M9", 68.0, 60.0], ["M9", 116.0, 53.1], ["M9", 116.0, 56.5], ["M9", 116.0, 60.0],
  ["M9", 116.0, 63.5], ["M9", 116.0, 66.9], ["M9", 122.0, 52.3], ["M9", 122.0, 56.1], ["M9", 122.0, 60.0],
  ["M9", 122.0, 63.9], ["M9", 122.0, 67.7], ["M9", 128.0, 60.0], ["M9", 176.0, 53.1], ["M9", 176.0, 56.5],
  ["M9", 176.0, 60.0], ["M9", 176.0, 63.5], ["M9", 176.0, 66.9], ["M9", 182.0, 52.3], ["M9", 182.0, 56.1],
  ["M9", 182.0, 60.0], ["M9", 182.0, 63.9], ["M9", 182.0, 67.7], ["M9", 188.0, 60.0], ["M9", 236.0, 53.1],
  ["M9", 236.0, 56.5], ["M9", 236.0, 60.0], ["M9", 236.0, 63.5], ["M9", 236.0, 66.9], ["M9", 242.0, 52.3],
  ["M9", 242.0, 56.1], ["M9", 242.0, 60.0], ["M9", 242.0, 63.9], ["M9", 242.0, 67.7], ["M9", 248.0, 60.0],
  ["M9", 296.0, 53.1], ["M9", 296.0, 56.5], ["M9", 296.0, 60.0], ["M9", 296.0, 63.5], ["M9", 296.0, 66.9],
  ["M9", 302.0, 52.3], ["M9", 302.0, 56.1], ["M9", 302.0, 60.0], ["M9", 302.0, 63.9], ["M9", 302.0, 67.7],
  ["M9", 308.0, 60.0], ["M9", 356.0, 53.1], ["M9", 356.0, 56.5], ["M9", 356.0, 60.0], ["M9", 356.0, 63.5],
  ["M9", 356.0, 66.9], ["M9", 362.0, 52.3], ["M9", 362.0, 56.1], ["M9", 362.0, 60.0], ["M9", 362.0, 63.9],
  ["M9", 362.0, 67.7], ["M9", 368.0, 60.0], ["M9", 416.0, 53.1], ["M9", 416.0, 56.5], ["M9", 416.0, 60.0],
  ["M9", 416.0, 63.5], ["M9", 416.0, 66.9], ["M9", 422.0, 52.3], ["M9", 422.0, 56.1], ["M9", 422.0, 60.0],
  ["M9", 422.0, 63.9], ["M9", 422.0, 67.7], ["M9", 428.0, 60.0], ["M9", 2.0, 112.3], ["M9", 2.0, 116.1],
  ["M9", 2.0, 120.0], ["M9", 2.0, 123.9], ["M9", 2.0, 127.7], ["M9", 8.0, 120.0], ["M9", 56.0, 113.1],
  ["M9", 56.0, 116.5], ["M9", 56.0, 120.0], ["M9", 56.0, 123.5], ["M9", 56.0, 126.9], ["M9", 62.0, 112.3],
  ["M9", 62.0, 116.1], ["M9", 62.0, 120.0], ["M9", 62.0, 123.9], ["M9", 62.0, 127.7], ["M9", 68.0, 120.0],
  ["M9", 116.0, 113.1], ["M9", 116.0, 116.5], ["M9", 116.0, 120.0], ["M9", 116.0, 123.5], ["M9", 116.0, 126.9],
  ["M9", 122.0, 112.3], ["M9", 122.0, 116.1], ["M9", 122.0, 120.0], ["M9", 122.0, 123.9], ["M9", 122.0, 127.7],
  ["M9", 128.0, 120.0], ["M9", 176.0, 113.1], ["M9", 176.0, 116.5], ["M9", 176.0, 120.0], ["M9", 176.0, 123.5],
  ["M9", 176.0, 126.9], ["M9", 182.0, 112.3], ["M9", 182.0, 116.1], ["M9", 182.0, 120.0], ["M9", 182.0, 123.9],
  ["M9", 182.0, 127.7], ["M9", 188.0, 120.0], ["M9", 236.0, 113.1], ["M9", 236.0, 116.5], ["M9", 236.0, 120.0],
  ["M9", 236.0, 123.5], ["M9", 236.0, 126.9], ["M9", 242.0, 112.3], ["M9", 242.0, 116.1], ["M9", 242.0, 120.0],
  ["M9", 242.0, 123.9], ["M9", 242.0, 127.7], ["M9", 248.0, 120.0], ["M9", 296.0, 113.1], ["M9", 296.0, 116.5],
  ["M9", 296.0, 120.0], ["M9", 296.0, 123.5], ["M9", 296.0, 126.9], ["M9", 302.0, 112.3], ["M9", 302.0, 116.1],
  ["M9", 302.0, 120.0], ["M9", 302.0, 123.9], ["M9", 302.0, 127.7], ["M9", 308.0, 120.0], ["M9", 356.0, 113.1],
  ["M9", 356.0, 116.5], ["M9", 356.0, 120.0], ["M9", 356.0, 123.5], ["M9", 356.0, 126.9], ["M9", 362.0, 112.3],
  ["M9", 362.0, 116.1], ["M9", 362.0, 120.0], ["M9", 362.0, 123.9], ["M9", 362.0, 127.7], ["M9", 368.0, 120.0],
  ["M9", 416.0, 113.1], ["M9", 416.0, 116.5], ["M9", 416.0, 120.0], ["M9", 416.0, 123.5], ["M9", 416.0, 126.9],
  ["M9", 422.0, 112.3], ["M9", 422.0, 116.1], ["M9", 422.0, 120.0], ["M9", 422.0, 123.9], ["M9", 422.0, 127.7],
  ["M9", 428.0, 120.0], ["M9", 2.0, 172.3], ["M9", 2.0, 176.1], ["M9", 2.0, 180.0], ["M9", 2.0, 183.9],
  ["M9", 2.0, 187.7], ["M9", 8.0, 180.0], ["M9", 56.0, 173.1], ["M9", 56.0, 176.5], ["M9", 56.0, 180.0],
  ["M9", 56.0, 183.5], ["M9", 56.0, 186.9], ["M9", 62.0, 172.3], ["M9", 62.0, 176.1], ["M9", 62.0, 180.0],
  ["M9", 62.0, 183.9], ["M9", 62.0, 187.7], ["M9", 68.0, 180.0], ["M9", 116.0, 173.1], ["M9", 116.0, 176.5],
  ["M9", 116.0, 180.0], ["M9", 116.0, 183.5], ["M9", 116.0, 186.9], ["M9", 122.0, 172.3], ["M9", 122.0, 176.1],
  ["M9", 122.0, 180.0], ["M9", 122.0, 183.9], ["M9", 122.0, 187.7], ["M9", 128.0, 180.0], ["M9", 176.0, 173.1],
  ["M9", 176.0, 176.5], ["M9", 176.0, 180.0], ["M9", 176.0, 183.5], ["M9", 176.0, 186.9], ["M9", 182.0, 172.3],
  ["M9", 182.0, 176.1], ["M9", 182.0, 180.0], ["M9", 182.0, 183.9], ["M9", 182.0, 187.7], ["M9", 188.0, 180.0],
  ["M9", 236.0, 173.1], ["M9", 236.0, 176.5], ["M9", 236.0, 180.0], ["M9", 236.0, 183.5], ["M9", 236.0, 186.9],
  ["M9", 242.0, 172.3], ["M9", 242.0, 176.1], ["M9", 242.0, 180.0], ["M9", 242.0, 183.9], ["M9", 242.0, 187.7],
  ["M9", 248.0, 180.0], ["M9", 296.0, 173.1], ["M9", 296.0, 176.5], ["M9", 296.0, 180.0], ["M9", 296.0, 183.5],
  ["M9", 296.0, 186.9], ["M9", 302.0, 172.3], ["M9", 302.0, 176.1], ["M9", 302.0, 180.0], ["M9", 302.0, 183.9],
  ["M9", 302.0, 187.7], ["M9", 308.0, 180.0], ["M9", 356.0, 173.1], ["M9", 356.0, 176.5], ["M9", 356.0, 180.0],
  ["M9", 356.0, 183.5], ["M9", 356.0, 186.9], ["M9", 362.0, 172.3], ["M9", 362.0, 176.1], ["M9", 362.0, 180.0],
  ["M9", 362.0, 183.9], ["M9", 362.0, 187.7], ["M9", 368.0, 180.0], ["M9", 416.0, 173.1], ["M9", 416.0, 176.5],
  ["M9", 416.0, 180.0], ["M9", 416.0, 183.5], ["M9", 416.0, 186.9], ["M9", 422.0, 172.3], ["M9", 422.0, 176.1],
  ["M9", 422.0, 180.0], ["M9", 422.0, 183.9], ["M9", 422.0, 187.7], ["M9", 428.0, 180.0], ["M9", 2.0, 232.3],
  ["M9", 2.0, 236.1], ["M9", 2.0, 240.0], ["M9", 2.0, 243.9], ["M9", 2.0, 247.7], ["M9", 8.0, 240.0],
  ["M9", 56.0, 233.1], ["M9", 56.0, 236.5], ["M9", 56.0, 240.0], ["M9", 56.0, 243.5], ["M9", 56.0, 246.9],
  ["M9", 62.0, 232.3], ["M9", 62.0, 236.1], ["M9", 62.0, 240.0], ["M9", 62.0, 243.9], ["M9", 62.0, 247.7],
  ["M9", 68.0, 240.0], ["M9", 116.0, 233.1], ["M9", 116.0, 236.5], ["M9", 116.0, 240.0], ["M9", 116.0, 243.5],
  ["M9", 116.0, 246.9], ["M9", 122.0, 232.3], ["M9", 122.0, 236.1], ["M9", 122.0, 240.0], ["M9", 122.0, 243.9],
  ["M9", 122.0, 247.7], ["M9", 128.0, 240.0], ["M9", 176.0, 233.1], ["M9", 176.0, 236.5], ["M9", 176.0, 240.0],
  ["M9", 176.0, 243.5], ["M9", 176.0, 246.9], ["M9", 182.0, 232.3], ["M9", 182.0, 236.1], ["M9", 182.0, 240.0],
  ["M9", 182.0, 243.9], ["M9", 182.0, 247.7], ["M9", 188.0, 240.0], ["M9", 236.0, 233.1], ["M9", 236.0, 236.5],
  ["M9", 236.0, 240.0], ["M9", 236.0, 243.5], ["M9", 236.0, 246.9], ["M9", 242.0, 232.3], ["M9", 242.0, 236.1],
  ["M9", 242.0, 240.0], ["M9", 242.0, 243.9], ["M9", 242.0, 247.7], ["M9", 248.0, 240.0], ["M9", 296.0, 233.1],
  ["M9", 296.0, 236.5], ["M9", 296.0, 240.0], ["M9", 296.0, 243.5], ["M9", 296.0, 246.9], ["M9", 302.0, 232.3],
  ["M9", 302.0, 236.1], ["M9", 302.0, 240.0], ["M9", 302.0, 243.9], ["M9", 302.0, 247.7], ["M9", 308.0, 240.0],
  ["M9", 356.0, 233.1], ["M9", 356.0, 236.5], ["M9", 356.0, 240.0], ["M9", 356.0, 243.5], ["M9", 356.0, 246.9],
  ["M9", 362.0, 232.3], ["M9", 362.0, 236.1], ["M9", 362.0, 240.0], ["M9", 362.0, 243.9], ["M9", 362.0, 247.7],
  ["M9", 368.0, 240.0], ["M9", 416.0, 233.1], ["M9", 416.0, 236.5], ["M9", 416.0, 240.0], ["M9", 416.0, 243.5],
  ["M9", 416.0, 246.9], ["M9", 422.0, 232.3], ["M9", 422.0, 236.1], ["M9", 422.0, 240.0], ["M9", 422.0, 243.9],
  ["M9", 422.0, 247.7], ["M9", 428.0, 240.0],
]
