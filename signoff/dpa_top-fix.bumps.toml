# dpa_top bump array of release 1.4 at its worst registration

# feed points that model the core's bump array
# Written by scripts/power/ir_sweep.py through flow/dpa_top/bump_points.py from build/dpa_top-fix/final/dpa_top.def
# at offsets VDD (27, 51) um and VSS (54, 21) um
# from the grids of releases 1.0 to 1.3: bumps at a 60 um pitch, each fed over a pad
# 16 um across. The sweep in build/ir-sweep-check gave 1.757% (VDD) and
# 1.755% (VSS) there.
[power]
sources.VDD = [
  ["M9", 53.0, 14.1], ["M9", 53.0, 17.5], ["M9", 53.0, 21.0], ["M9", 53.0, 24.5], ["M9", 53.0, 27.9],
  ["M9", 59.0, 13.3], ["M9", 59.0, 17.1], ["M9", 59.0, 21.0], ["M9", 59.0, 24.9], ["M9", 59.0, 28.7],
  ["M9", 65.0, 21.0], ["M9", 113.0, 14.1], ["M9", 113.0, 17.5], ["M9", 113.0, 21.0], ["M9", 113.0, 24.5],
  ["M9", 113.0, 27.9], ["M9", 119.0, 13.3], ["M9", 119.0, 17.1], ["M9", 119.0, 21.0], ["M9", 119.0, 24.9],
  ["M9", 119.0, 28.7], ["M9", 125.0, 21.0], ["M9", 173.0, 14.1], ["M9", 173.0, 17.5], ["M9", 173.0, 21.0],
  ["M9", 173.0, 24.5], ["M9", 173.0, 27.9], ["M9", 179.0, 13.3], ["M9", 179.0, 17.1], ["M9", 179.0, 21.0],
  ["M9", 179.0, 24.9], ["M9", 179.0, 28.7], ["M9", 185.0, 21.0], ["M9", 233.0, 14.1], ["M9", 233.0, 17.5],
  ["M9", 233.0, 21.0], ["M9", 233.0, 24.5], ["M9", 233.0, 27.9], ["M9", 239.0, 13.3], ["M9", 239.0, 17.1],
  ["M9", 239.0, 21.0], ["M9", 239.0, 24.9], ["M9", 239.0, 28.7], ["M9", 245.0, 21.0], ["M9", 293.0, 14.1],
  ["M9", 293.0, 17.5], ["M9", 293.0, 21.0], ["M9", 293.0, 24.5], ["M9", 293.0, 27.9], ["M9", 299.0, 13.3],
  ["M9", 299.0, 17.1], ["M9", 299.0, 21.0], ["M9", 299.0, 24.9], ["M9", 299.0, 28.7], ["M9", 305.0, 21.0],
  ["M9", 353.0, 14.1], ["M9", 353.0, 17.5], ["M9", 353.0, 21.0], ["M9", 353.0, 24.5], ["M9", 353.0, 27.9],
  ["M9", 359.0, 13.3], ["M9", 359.0, 17.1], ["M9", 359.0, 21.0], ["M9", 359.0, 24.9], ["M9", 359.0, 28.7],
  ["M9", 365.0, 21.0], ["M9", 413.0, 14.1], ["M9", 413.0, 17.5], ["M9", 413.0, 21.0], ["M9", 413.0, 24.5],
  ["M9", 413.0, 27.9], ["M9", 419.0, 13.3], ["M9", 419.0, 17.1], ["M9", 419.0, 21.0], ["M9", 419.0, 24.9],
  ["M9", 419.0, 28.7], ["M9", 425.0, 21.0], ["M9", 53.0, 74.1], ["M9", 53.0, 77.5], ["M9", 53.0, 81.0],
  ["M9", 53.0, 84.5], ["M9", 53.0, 87.9], ["M9", 59.0, 73.3], ["M9", 59.0, 77.1], ["M9", 59.0, 81.0],
  ["M9", 59.0, 84.9], ["M9", 59.0, 88.7], ["M9", 65.0, 81.0], ["M9", 113.0, 74.1], ["M9", 113.0, 77.5],
  ["M9", 113.0, 81.0], ["M9", 113.0, 84.5], ["M9", 113.0, 87.9], ["M9", 119.0, 73.3], ["M9", 119.0, 77.1],
  ["M9", 119.0, 81.0], ["M9", 119.0, 84.9], ["M9", 119.0, 88.7], ["M9", 125.0, 81.0], ["M9", 173.0, 74.1],
  ["M9", 173.0, 77.5], ["M9", 173.0, 81.0], ["M9", 173.0, 84.5], ["M9", 173.0, 87.9], ["M9", 179.0, 73.3],
  ["M9", 179.0, 77.1], ["M9", 179.0, 81.0], ["M9", 179.0, 84.9], ["M9", 179.0, 88.7], ["M9", 185.0, 81.0],
  ["M9", 233.0, 74.1], ["M9", 233.0, 77.5], ["M9", 233.0, 81.0], ["M9", 233.0, 84.5], ["M9", 233.0, 87.9],
  ["M9", 239.0, 73.3], ["M9", 239.0, 77.1], ["M9", 239.0, 81.0], ["M9", 239.0, 84.9], ["M9", 239.0, 88.7],
  ["M9", 245.0, 81.0], ["M9", 293.0, 74.1], ["M9", 293.0, 77.5], ["M9", 293.0, 81.0], ["M9", 293.0, 84.5],
  ["M9", 293.0, 87.9], ["M9", 299.0, 73.3], ["M9", 299.0, 77.1], ["M9", 299.0, 81.0], ["M9", 299.0, 84.9],
  ["M9", 299.0, 88.7], ["M9", 305.0, 81.0], ["M9", 353.0, 74.1], ["M9", 353.0, 77.5], ["M9", 353.0, 81.0],
  ["M9", 353.0, 84.5], ["M9", 353.0, 87.9], ["M9", 359.0, 73.3], ["M9", 359.0, 77.1], ["M9", 359.0, 81.0],
  ["M9", 359.0, 84.9], ["M9", 359.0, 88.7], ["M9", 365.0, 81.0], ["M9", 413.0, 74.1], ["M9", 413.0, 77.5],
  ["M9", 413.0, 81.0], ["M9", 413.0, 84.5], ["M9", 413.0, 87.9], ["M9", 419.0, 73.3], ["M9", 419.0, 77.1],
  ["M9", 419.0, 81.0], ["M9", 419.0, 84.9], ["M9", 419.0, 88.7], ["M9", 425.0, 81.0], ["M9", 53.0, 134.1],
  ["M9", 53.0, 137.5], ["M9", 53.0, 141.0], ["M9", 53.0, 144.5], ["M9", 53.0, 147.9], ["M9", 59.0, 133.3],
  ["M9", 59.0, 137.1], ["M9", 59.0, 141.0], ["M9", 59.0, 144.9], ["M9", 59.0, 148.7], ["M9", 65.0, 141.0],
  ["M9", 113.0, 134.1], ["M9", 113.0, 137.5], ["M9", 113.0, 141.0], ["M9", 113.0, 144.5], ["M9", 113.0, 147.9],
  ["M9", 119.0, 133.3], ["M9", 119.0, 137.1], ["M9", 119.0, 141.0], ["M9", 119.0, 144.9], ["M9", 119.0, 148.7],
  ["M9", 125.0, 141.0], ["M9", 173.0, 134.1], ["M9", 173.0, 137.5], ["M9", 173.0, 141.0], ["M9", 173.0, 144.5],
  ["M9", 173.0, 147.9], ["M9", 179.0, 133.3], ["M9", 179.0, 137.1], ["M9", 179.0, 141.0], ["M9", 179.0, 144.9],
  ["M9", 179.0, 148.7], ["M9", 185.0, 141.0], ["M9", 233.0, 134.1], ["M9", 233.0, 137.5], ["M9", 233.0, 141.0],
  ["M9", 233.0, 144.5], ["M9", 233.0, 147.9], ["M9", 239.0, 133.3], ["M9", 239.0, 137.1], ["M9", 239.0, 141.0],
  ["M9", 239.0, 144.9], ["M9", 239.0, 148.7], ["M9", 245.0, 141.0], ["M9", 293.0, 134.1], ["M9", 293.0, 137.5],
  ["M9", 293.0, 141.0], ["M9", 293.0, 144.5], ["M9", 293.0, 147.9], ["M9", 299.0, 133.3], ["M9", 299.0, 137.1],
  ["M9", 299.0, 141.0], ["M9", 299.0, 144.9], ["M9", 299.0, 148.7], ["M9", 305.0, 141.0], ["M9", 353.0, 134.1],
  ["M9", 353.0, 137.5], ["M9", 353.0, 141.0], ["M9", 353.0, 144.5], ["M9", 353.0, 147.9], ["M9", 359.0, 133.3],
  ["M9", 359.0, 137.1], ["M9", 359.0, 141.0], ["M9", 359.0, 144.9], ["M9", 359.0, 148.7], ["M9", 365.0, 141.0],
  ["M9", 413.0, 134.1], ["M9", 413.0, 137.5], ["M9", 413.0, 141.0], ["M9", 413.0, 144.5], ["M9", 413.0, 147.9],
  ["M9", 419.0, 133.3], ["M9", 419.0, 137.1], ["M9", 419.0, 141.0], ["M9", 419.0, 144.9], ["M9", 419.0, 148.7],
  ["M9", 425.0, 141.0], ["M9", 53.0, 194.1], ["M9", 53.0, 197.5], ["M9", 53.0, 201.0], ["M9", 53.0, 204.5],
  ["M9", 53.0, 207.9], ["M9", 59.0, 193.3], ["M9", 59.0, 197.1], ["M9", 59.0, 201.0], ["M9", 59.0, 204.9],
  ["M9", 59.0, 208.7], ["M9", 65.0, 201.0], ["M9", 113.0, 194.1], ["M9", 113.0, 197.5], ["M9", 113.0, 201.0],
  ["M9", 113.0, 204.5], ["M9", 113.0, 207.9], ["M9", 119.0, 193.3], ["M9", 119.0, 197.1], ["M9", 119.0, 201.0],
  ["M9", 119.0, 204.9], ["M9", 119.0, 208.7], ["M9", 125.0, 201.0], ["M9", 173.0, 194.1], ["M9", 173.0, 197.5],
  ["M9", 173.0, 201.0], ["M9", 173.0, 204.5], ["M9", 173.0, 207.9], ["M9", 179.0, 193.3], ["M9", 179.0, 197.1],
  ["M9", 179.0, 201.0], ["M9", 179.0, 204.9], ["M9", 179.0, 208.7], ["M9", 185.0, 201.0], ["M9", 233.0, 194.1],
  ["M9", 233.0, 197.5], ["M9", 233.0, 201.0], ["M9", 233.0, 204.5], ["M9", 233.0, 207.9], ["M9", 239.0, 193.3],
  ["M9", 239.0, 197.1], ["M9", 239.0, 201.0], ["M9", 239.0, 204.9], ["M9", 239.0, 208.7], ["M9", 245.0, 201.0],
  ["M9", 293.0, 194.1], ["M9", 293.0, 197.5], ["M9", 293.0, 201.0], ["M9", 293.0, 204.5], ["M9", 293.0, 207.9],
  ["M9", 299.0, 193.3], ["M9", 299.0, 197.1], ["M9", 299.0, 201.0], ["M9", 299.0, 204.9], ["M9", 299.0, 208.7],
  ["M9", 305.0, 201.0], ["M9", 353.0, 194.1], ["M9", 353.0, 197.5], ["M9", 353.0, 201.0], ["M9", 353.0, 204.5],
  ["M9", 353.0, 207.9], ["M9", 359.0, 193.3], ["M9", 359.0, 197.1], ["M9", 359.0, 201.0], ["M9", 359.0, 204.9],
  ["M9", 359.0, 208.7], ["M9", 365.0, 201.0], ["M9", 413.0, 194.1], ["M9", 413.0, 197.5], ["M9", 413.0, 201.0],
  ["M9", 413.0, 204.5], ["M9", 413.0, 207.9], ["M9", 419.0, 193.3], ["M9", 419.0, 197.1], ["M9", 419.0, 201.0],
  ["M9", 419.0, 204.9], ["M9", 419.0, 208.7], ["M9", 425.0, 201.0], ["M9", 53.0, 254.1], ["M9", 53.0, 257.5],
  ["M9", 53.0, 261.0], ["M9", 53.0, 264.5], ["M9", 53.0, 267.9], ["M9", 59.0, 253.3], ["M9", 59.0, 257.1],
  ["M9", 59.0, 261.0], ["M9", 59.0, 264.9], ["M9", 59.0, 268.7], ["M9", 65.0, 261.0], ["M9", 113.0, 254.1],
  ["M9", 113.0, 257.5], ["M9", 113.0, 261.0], ["M9", 113.0, 264.5], ["M9", 113.0, 267.9], ["M9", 119.0, 253.3],
  ["M9", 119.0, 257.1], ["M9", 119.0, 261.0], ["M9", 119.0, 264.9], ["M9", 119.0, 268.7], ["M9", 125.0, 261.0],
  ["M9", 173.0, 254.1], ["M9", 173.0, 257.5], ["M9", 173.0, 261.0], ["M9", 173.0, 264.5], ["M9", 173.0, 267.9],
  ["M9", 179.0, 253.3], ["M9", 179.0, 257.1], ["M9", 179.0, 261.0], ["M9", 179.0, 264.9], ["M9", 179.0, 268.7],
  ["M9", 185.0, 261.0], ["M9", 233.0, 254.1], ["M9", 233.0, 257.5], ["M9", 233.0, 261.0], ["M9", 233.0, 264.5],
  ["M9", 233.0, 267.9], ["M9", 239.0, 253.3], ["M9", 239.0, 257.1], ["M9", 239.0, 261.0], ["M9", 239.0, 264.9],
  ["M9", 239.0, 268.7], ["M9", 245.0, 261.0], ["M9", 293.0, 254.1], ["M9", 293.0, 257.5], ["M9", 293.0, 261.0],
  ["M9", 293.0, 264.5], ["M9", 293.0, 267.9], ["M9", 299.0, 253.3], ["M9", 299.0, 257.1], ["M9", 299.0, 261.0],
  ["M9", 299.0, 264.9], ["M9", 299.0, 268.7], ["M9", 305.0, 261.0], ["M9", 353.0, 254.1], ["M9", 353.0, 257.5],
  ["M9", 353.0, 261.0], ["M9", 353.0, 264.5], ["M9", 353.0, 267.9], ["M9", 359.0, 253.3], ["M9", 359.0, 257.1],
  ["M9", 359.0, 261.0], ["M9", 359.0, 264.9], ["M9", 359.0, 268.7], ["M9", 365.0, 261.0], ["M9", 413.0, 254.1],
  ["M9", 413.0, 257.5], ["M9", 413.0, 261.0], ["M9", 413.0, 264.5], ["M9", 413.0, 267.9], ["M9", 419.0, 253.3],
  ["M9", 419.0, 257.1], ["M9", 419.0, 261.0], ["M9", 419.0, 264.9], ["M9", 419.0, 268.7], ["M9", 425.0, 261.0],
]
sources.VSS = [
  ["M9", 50.0, 14.1], ["M9", 50.0, 17.5], ["M9", 50.0, 21.0], ["M9", 50.0, 24.5], ["M9", 50.0, 27.9],
  ["M9", 56.0, 13.3], ["M9", 56.0, 17.1], ["M9", 56.0, 21.0], ["M9", 56.0, 24.9], ["M9", 56.0, 28.7],
  ["M9", 62.0, 21.0], ["M9", 110.0, 14.1], ["M9", 110.0, 17.5], ["M9", 110.0, 21.0], ["M9", 110.0, 24.5],
  ["M9", 110.0, 27.9], ["M9", 116.0, 13.3], ["M9", 116.0, 17.1], ["M9", 116.0, 21.0], ["M9", 116.0, 24.9],
  ["M9", 116.0, 28.7], ["M9", 122.0, 21.0], ["M9", 170.0, 14.1], ["M9", 170.0, 17.5], ["M9", 170.0, 21.0],
  ["M9", 170.0, 24.5], ["M9", 170.0, 27.9], ["M9", 176.0, 13.3], ["M9", 176.0, 17.1], ["M9", 176.0, 21.0],
  ["M9", 176.0, 24.9], ["M9", 176.0, 28.7], ["M9", 182.0, 21.0], ["M9", 230.0, 14.1], ["M9", 230.0, 17.5],
  ["M9", 230.0, 21.0], ["M9", 230.0, 24.5], ["M9", 230.0, 27.9], ["M9", 236.0, 13.3], ["M9", 236.0, 17.1],
  ["M9", 236.0, 21.0], ["M9", 236.0, 24.9], ["M9", 236.0, 28.7], ["M9", 242.0, 21.0], ["M9", 290.0, 14.1],
  ["M9", 290.0, 17.5], ["M9", 290.0, 21.0], ["M9", 290.0, 24.5], ["M9", 290.0, 27.9], ["M9", 296.0, 13.3],
  ["M9", 296.0, 17.1], ["M9", 296.0, 21.0], ["M9", 296.0, 24.9], ["M9", 296.0, 28.7], ["M9", 302.0, 21.0],
  ["M9", 350.0, 14.1], ["M9", 350.0, 17.5], ["M9", 350.0, 21.0], ["M9", 350.0, 24.5], ["M9", 350.0, 27.9],
  ["M9", 356.0, 13.3], ["M9", 356.0, 17.1], ["M9", 356.0, 21.0], ["M9", 356.0, 24.9], ["M9", 356.0, 28.7],
  ["M9", 362.0, 21.0], ["M9", 410.0, 14.1], ["M9", 410.0, 17.5], ["M9", 410.0, 21.0], ["M9", 410.0, 24.5],
  ["M9", 410.0, 27.9], ["M9", 416.0, 13.3], ["M9", 416.0, 17.1], ["M9", 416.0, 21.0], ["M9", 416.0, 24.9],
  ["M9", 416.0, 28.7], ["M9", 422.0, 21.0], ["M9", 50.0, 74.1], ["M9", 50.0, 77.5], ["M9", 50.0, 81.0],
  ["M9", 50.0, 84.5], ["M9", 50.0, 87.9], ["M9", 56.0, 73.3], ["M9", 56.0, 77.1], ["M9", 56.0, 81.0],
  ["M9", 56.0, 84.9], ["M9", 56.0, 88.7], ["M9", 62.0, 81.0], ["M9", 110.0, 74.1], ["M9", 110.0, 77.5],
  ["M9", 110.0, 81.0], ["M9", 110.0, 84.5], ["M9", 110.0, 87.9], ["M9", 116.0, 73.3], ["M9", 116.0, 77.1],
  ["M9", 116.0, 81.0], ["M9", 116.0, 84.9], ["M9", 116.0, 88.7], ["M9", 122.0, 81.0], ["M9", 170.0, 74.1],
  ["M9", 170.0, 77.5], ["M9", 170.0, 81.0], ["M9", 170.0, 84.5], ["M9", 170.0, 87.9], ["M9", 176.0, 73.3],
  ["M9", 176.0, 77.1], ["M9", 176.0, 81.0], ["M9", 176.0, 84.9], ["M9", 176.0, 88.7], ["M9", 182.0, 81.0],
  ["M9", 230.0, 74.1], ["M9", 230.0, 77.5], ["M9", 230.0, 81.0], ["M9", 230.0, 84.5], ["M9", 230.0, 87.9],
  ["M9", 236.0, 73.3], ["M9", 236.0, 77.1], ["M9", 236.0, 81.0], ["M9", 236.0, 84.9], ["M9", 236.0, 88.7],
  ["M9", 242.0, 81.0], ["M9", 290.0, 74.1], ["M9", 290.0, 77.5], ["M9", 290.0, 81.0], ["M9", 290.0, 84.5],
  ["M9", 290.0, 87.9], ["M9", 296.0, 73.3], ["M9", 296.0, 77.1], ["M9", 296.0, 81.0], ["M9", 296.0, 84.9],
  ["M9", 296.0, 88.7], ["M9", 302.0, 81.0], ["M9", 350.0, 74.1], ["M9", 350.0, 77.5], ["M9", 350.0, 81.0],
  ["M9", 350.0, 84.5], ["M9", 350.0, 87.9], ["M9", 356.0, 73.3], ["M9", 356.0, 77.1], ["M9", 356.0, 81.0],
  ["M9", 356.0, 84.9], ["M9", 356.0, 88.7], ["M9", 362.0, 81.0], ["M9", 410.0, 74.1], ["M9", 410.0, 77.5],
  ["M9", 410.0, 81.0], ["M9", 410.0, 84.5], ["M9", 410.0, 87.9], ["M9", 416.0, 73.3], ["M9", 416.0, 77.1],
  ["M9", 416.0, 81.0], ["M9", 416.0, 84.9], ["M9", 416.0, 88.7], ["M9", 422.0, 81.0], ["M9", 50.0, 134.1],
  ["M9", 50.0, 137.5], ["M9", 50.0, 141.0], ["M9", 50.0, 144.5], ["M9", 50.0, 147.9], ["M9", 56.0, 133.3],
  ["M9", 56.0, 137.1], ["M9", 56.0, 141.0], ["M9", 56.0, 144.9], ["M9", 56.0, 148.7], ["M9", 62.0, 141.0],
  ["M9", 110.0, 134.1], ["M9", 110.0, 137.5], ["M9", 110.0, 141.0], ["M9", 110.0, 144.5], ["M9", 110.0, 147.9],
  ["M9", 116.0, 133.3], ["M9", 116.0, 137.1], ["M9", 116.0, 141.0], ["M9", 116.0, 144.9], ["M9", 116.0, 148.7],
  ["M9", 122.0, 141.0], ["M9", 170.0, 134.1], ["M9", 170.0, 137.5], ["M9", 170.0, 141.0], ["M9", 170.0, 144.5],
  ["M9", 170.0, 147.9], ["M9", 176.0, 133.3], ["M9", 176.0, 137.1], ["M9", 176.0, 141.0], ["M9", 176.0, 144.9],
  ["M9", 176.0, 148.7], ["M9", 182.0, 141.0], ["M9", 230.0, 134.1], ["M9", 230.0, 137.5], ["M9", 230.0, 141.0],
  ["M9", 230.0, 144.5], ["M9", 230.0, 147.9], ["M9", 236.0, 133.3], ["M9", 236.0, 137.1], ["M9", 236.0, 141.0],
  ["M9", 236.0, 144.9], ["M9", 236.0, 148.7], ["M9", 242.0, 141.0], ["M9", 290.0, 134.1], ["M9", 290.0, 137.5],
  ["M9", 290.0, 141.0], ["M9", 290.0, 144.5], ["M9", 290.0, 147.9], ["M9", 296.0, 133.3], ["M9", 296.0, 137.1],
  ["M9", 296.0, 141.0], ["M9", 296.0, 144.9], ["M9", 296.0, 148.7], ["M9", 302.0, 141.0], ["M9", 350.0, 134.1],
  ["M9", 350.0, 137.5], ["M9", 350.0, 141.0], ["M9", 350.0, 144.5], ["M9", 350.0, 147.9], ["M9", 356.0, 133.3],
  ["M9", 356.0, 137.1], ["M9", 356.0, 141.0], ["M9", 356.0, 144.9], ["M9", 356.0, 148.7], ["M9", 362.0, 141.0],
  ["M9", 410.0, 134.1], ["M9", 410.0, 137.5], ["M9", 410.0, 141.0], ["M9", 410.0, 144.5], ["M9", 410.0, 147.9],
  ["M9", 416.0, 133.3], ["M9", 416.0, 137.1], ["M9", 416.0, 141.0], ["M9", 416.0, 144.9], ["M9", 416.0, 148.7],
  ["M9", 422.0, 141.0], ["M9", 50.0, 194.1], ["M9", 50.0, 197.5], ["M9", 50.0, 201.0], ["M9", 50.0, 204.5],
  ["M9", 50.0, 207.9], ["M9", 56.0, 193.3], ["M9", 56.0, 197.1], ["M9", 56.0, 201.0], ["M9", 56.0, 204.9],
  ["M9", 56.0, 208.7], ["M9", 62.0, 201.0], ["M9", 110.0, 194.1], ["M9", 110.0, 197.5], ["M9", 110.0, 201.0],
  ["M9", 110.0, 204.5], ["M9", 110.0, 207.9], ["M9", 116.0, 193.3], ["M9", 116.0, 197.1], ["M9", 116.0, 201.0],
  ["M9", 116.0, 204.9], ["M9", 116.0, 208.7], ["M9", 122.0, 201.0], ["M9", 170.0, 194.1], ["M9", 170.0, 197.5],
  ["M9", 170.0, 201.0], ["M9", 170.0, 204.5], ["M9", 170.0, 207.9], ["M9", 176.0, 193.3], ["M9", 176.0, 197.1],
  ["M9", 176.0, 201.0], ["M9", 176.0, 204.9], ["M9", 176.0, 208.7], ["M9", 182.0, 201.0], ["M9", 230.0, 194.1],
  ["M9", 230.0, 197.5], ["M9", 230.0, 201.0], ["M9", 230.0, 204.5], ["M9", 230.0, 207.9], ["M9", 236.0, 193.3],
  ["M9", 236.0, 197.1], ["M9", 236.0, 201.0], ["M9", 236.0, 204.9], ["M9", 236.0, 208.7], ["M9", 242.0, 201.0],
  ["M9", 290.0, 194.1], ["M9", 290.0, 197.5], ["M9", 290.0, 201.0], ["M9", 290.0, 204.5], ["M9", 290.0, 207.9],
  ["M9", 296.0, 193.3], ["M9", 296.0, 197.1], ["M9", 296.0, 201.0], ["M9", 296.0, 204.9], ["M9", 296.0, 208.7],
  ["M9", 302.0, 201.0], ["M9", 350.0, 194.1], ["M9", 350.0, 197.5], ["M9", 350.0, 201.0], ["M9", 350.0, 204.5],
  ["M9", 350.0, 207.9], ["M9", 356.0, 193.3], ["M9", 356.0, 197.1], ["M9", 356.0, 201.0], ["M9", 356.0, 204.9],
  ["M9", 356.0, 208.7], ["M9", 362.0, 201.0], ["M9", 410.0, 194.1], ["M9", 410.0, 197.5], ["M9", 410.0, 201.0],
  ["M9", 410.0, 204.5], ["M9", 410.0, 207.9], ["M9", 416.0, 193.3], ["M9", 416.0, 197.1], ["M9", 416.0, 201.0],
  ["M9", 416.0, 204.9], ["M9", 416.0, 208.7], ["M9", 422.0, 201.0], ["M9", 50.0, 254.1], ["M9", 50.0, 257.5],
  ["M9", 50.0, 261.0], ["M9", 50.0, 264.5], ["M9", 50.0, 267.9], ["M9", 56.0, 253.3], ["M9", 56.0, 257.1],
  ["M9", 56.0, 261.0], ["M9", 56.0, 264.9], ["M9", 56.0, 268.7], ["M9", 62.0, 261.0], ["M9", 110.0, 254.1],
  ["M9", 110.0, 257.5], ["M9", 110.0, 261.0], ["M9", 110.0, 264.5], ["M9", 110.0, 267.9], ["M9", 116.0, 253.3],
  ["M9", 116.0, 257.1], ["M9", 116.0, 261.0], ["M9", 116.0, 264.9], ["M9", 116.0, 268.7], ["M9", 122.0, 261.0],
  ["M9", 170.0, 254.1], ["M9", 170.0, 257.5], ["M9", 170.0, 261.0], ["M9", 170.0, 264.5], ["M9", 170.0, 267.9],
  ["M9", 176.0, 253.3], ["M9", 176.0, 257.1], ["M9", 176.0, 261.0], ["M9", 176.0, 264.9], ["M9", 176.0, 268.7],
  ["M9", 182.0, 261.0], ["M9", 230.0, 254.1], ["M9", 230.0, 257.5], ["M9", 230.0, 261.0], ["M9", 230.0, 264.5],
  ["M9", 230.0, 267.9], ["M9", 236.0, 253.3], ["M9", 236.0, 257.1], ["M9", 236.0, 261.0], ["M9", 236.0, 264.9],
  ["M9", 236.0, 268.7], ["M9", 242.0, 261.0], ["M9", 290.0, 254.1], ["M9", 290.0, 257.5], ["M9", 290.0, 261.0],
  ["M9", 290.0, 264.5], ["M9", 290.0, 267.9], ["M9", 296.0, 253.3], ["M9", 296.0, 257.1], ["M9", 296.0, 261.0],
  ["M9", 296.0, 264.9], ["M9", 296.0, 268.7], ["M9", 302.0, 261.0], ["M9", 350.0, 254.1], ["M9", 350.0, 257.5],
  ["M9", 350.0, 261.0], ["M9", 350.0, 264.5], ["M9", 350.0, 267.9], ["M9", 356.0, 253.3], ["M9", 356.0, 257.1],
  ["M9", 356.0, 261.0], ["M9", 356.0, 264.9], ["M9", 356.0, 268.7], ["M9", 362.0, 261.0], ["M9", 410.0, 254.1],
  ["M9", 410.0, 257.5], ["M9", 410.0, 261.0], ["M9", 410.0, 264.5], ["M9", 410.0, 267.9], ["M9", 416.0, 253.3],
  ["M9", 416.0, 257.1], ["M9", 416.0, 261.0], ["M9", 416.0, 264.9], ["M9", 416.0, 268.7], ["M9", 422.0, 261.0],
]
