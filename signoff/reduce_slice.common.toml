[[mode]]
name = "func"
sdc = ["constraints/reduce_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/reduce_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/reduce_slice/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
# make check-ir-loads solves the top's drop at every position of the chip's bumps against the
# slice and fails unless the sources below are those of the worst position.
# The chip's bumps, VDD and VSS alternating at 50 um,
# with a VDD bump 37.5 um east and 50 um north of the slice's origin.
# Each 16 um pad feeds the M9 straps of its rail under it on the die, at 4 points along each.
# Written by scripts/bump_sources.py --origin 37.5 50 from the top's final DEF.
sources.VDD = [
    ["M9", 79.860, 2.000], ["M9", 79.860, 6.000], ["M9", 80.900, 2.000], ["M9", 80.900, 6.000],
    ["M9", 81.940, 2.000], ["M9", 81.940, 6.000], ["M9", 82.980, 2.000], ["M9", 82.980, 6.000],
    ["M9", 84.020, 2.000], ["M9", 84.020, 6.000], ["M9", 85.060, 2.000], ["M9", 85.060, 6.000],
    ["M9", 86.100, 2.000], ["M9", 86.100, 6.000], ["M9", 87.140, 2.000], ["M9", 87.140, 6.000],
    ["M9", 88.180, 2.000], ["M9", 88.180, 6.000], ["M9", 89.220, 2.000], ["M9", 89.220, 6.000],
    ["M9", 90.260, 2.000], ["M9", 90.260, 6.000], ["M9", 91.300, 2.000], ["M9", 91.300, 6.000],
    ["M9", 92.340, 2.000], ["M9", 92.340, 6.000], ["M9", 93.380, 2.000], ["M9", 93.380, 6.000],
    ["M9", 94.420, 2.000], ["M9", 94.420, 6.000], ["M9", 180.740, 2.000], ["M9", 180.740, 6.000],
    ["M9", 181.780, 2.000], ["M9", 181.780, 6.000], ["M9", 182.820, 2.000], ["M9", 182.820, 6.000],
    ["M9", 183.860, 2.000], ["M9", 183.860, 6.000], ["M9", 184.900, 2.000], ["M9", 184.900, 6.000],
    ["M9", 185.940, 2.000], ["M9", 185.940, 6.000], ["M9", 186.980, 2.000], ["M9", 186.980, 6.000],
    ["M9", 188.020, 2.000], ["M9", 188.020, 6.000], ["M9", 189.060, 2.000], ["M9", 189.060, 6.000],
    ["M9", 190.100, 2.000], ["M9", 190.100, 6.000], ["M9", 191.140, 2.000], ["M9", 191.140, 6.000],
    ["M9", 192.180, 2.000], ["M9", 192.180, 6.000], ["M9", 193.220, 2.000], ["M9", 193.220, 6.000],
    ["M9", 194.260, 2.000], ["M9", 194.260, 6.000], ["M9", 280.580, 2.000], ["M9", 280.580, 6.000],
    ["M9", 281.620, 2.000], ["M9", 281.620, 6.000], ["M9", 282.660, 2.000], ["M9", 282.660, 6.000],
    ["M9", 283.700, 2.000], ["M9", 283.700, 6.000], ["M9", 284.740, 2.000], ["M9", 284.740, 6.000],
    ["M9", 285.780, 2.000], ["M9", 285.780, 6.000], ["M9", 286.820, 2.000], ["M9", 286.820, 6.000],
    ["M9", 287.860, 2.000], ["M9", 287.860, 6.000], ["M9", 288.900, 2.000], ["M9", 288.900, 6.000],
    ["M9", 289.940, 2.000], ["M9", 289.940, 6.000], ["M9", 290.980, 2.000], ["M9", 290.980, 6.000],
    ["M9", 292.020, 2.000], ["M9", 292.020, 6.000], ["M9", 293.060, 2.000], ["M9", 293.060, 6.000],
    ["M9", 294.100, 2.000], ["M9", 294.100, 6.000], ["M9", 295.140, 2.000], ["M9", 295.140, 6.000],
    ["M9", 29.940, 44.000], ["M9", 29.940, 48.000], ["M9", 29.940, 52.000], ["M9", 29.940, 56.000],
    ["M9", 30.980, 44.000], ["M9", 30.980, 48.000], ["M9", 30.980, 52.000], ["M9", 30.980, 56.000],
    ["M9", 32.020, 44.000], ["M9", 32.020, 48.000], ["M9", 32.020, 52.000], ["M9", 32.020, 56.000],
    ["M9", 33.060, 44.000], ["M9", 33.060, 48.000], ["M9", 33.060, 52.000], ["M9", 33.060, 56.000],
    ["M9", 34.100, 44.000], ["M9", 34.100, 48.000], ["M9", 34.100, 52.000], ["M9", 34.100, 56.000],
    ["M9", 35.140, 44.000], ["M9", 35.140, 48.000], ["M9", 35.140, 52.000], ["M9", 35.140, 56.000],
    ["M9", 36.180, 44.000], ["M9", 36.180, 48.000], ["M9", 36.180, 52.000], ["M9", 36.180, 56.000],
    ["M9", 37.220, 44.000], ["M9", 37.220, 48.000], ["M9", 37.220, 52.000], ["M9", 37.220, 56.000],
    ["M9", 38.260, 44.000], ["M9", 38.260, 48.000], ["M9", 38.260, 52.000], ["M9", 38.260, 56.000],
    ["M9", 39.300, 44.000], ["M9", 39.300, 48.000], ["M9", 39.300, 52.000], ["M9", 39.300, 56.000],
    ["M9", 40.340, 44.000], ["M9", 40.340, 48.000], ["M9", 40.340, 52.000], ["M9", 40.340, 56.000],
    ["M9", 41.380, 44.000], ["M9", 41.380, 48.000], ["M9", 41.380, 52.000], ["M9", 41.380, 56.000],
    ["M9", 42.420, 44.000], ["M9", 42.420, 48.000], ["M9", 42.420, 52.000], ["M9", 42.420, 56.000],
    ["M9", 43.460, 44.000], ["M9", 43.460, 48.000], ["M9", 43.460, 52.000], ["M9", 43.460, 56.000],
    ["M9", 44.500, 44.000], ["M9", 44.500, 48.000], ["M9", 44.500, 52.000], ["M9", 44.500, 56.000],
    ["M9", 129.780, 44.000], ["M9", 129.780, 48.000], ["M9", 129.780, 52.000], ["M9", 129.780, 56.000],
    ["M9", 130.820, 44.000], ["M9", 130.820, 48.000], ["M9", 130.820, 52.000], ["M9", 130.820, 56.000],
    ["M9", 131.860, 44.000], ["M9", 131.860, 48.000], ["M9", 131.860, 52.000], ["M9", 131.860, 56.000],
    ["M9", 132.900, 44.000], ["M9", 132.900, 48.000], ["M9", 132.900, 52.000], ["M9", 132.900, 56.000],
    ["M9", 133.940, 44.000], ["M9", 133.940, 48.000], ["M9", 133.940, 52.000], ["M9", 133.940, 56.000],
    ["M9", 134.980, 44.000], ["M9", 134.980, 48.000], ["M9", 134.980, 52.000], ["M9", 134.980, 56.000],
    ["M9", 136.020, 44.000], ["M9", 136.020, 48.000], ["M9", 136.020, 52.000], ["M9", 136.020, 56.000],
    ["M9", 137.060, 44.000], ["M9", 137.060, 48.000], ["M9", 137.060, 52.000], ["M9", 137.060, 56.000],
    ["M9", 138.100, 44.000], ["M9", 138.100, 48.000], ["M9", 138.100, 52.000], ["M9", 138.100, 56.000],
    ["M9", 139.140, 44.000], ["M9", 139.140, 48.000], ["M9", 139.140, 52.000], ["M9", 139.140, 56.000],
    ["M9", 140.180, 44.000], ["M9", 140.180, 48.000], ["M9", 140.180, 52.000], ["M9", 140.180, 56.000],
    ["M9", 141.220, 44.000], ["M9", 141.220, 48.000], ["M9", 141.220, 52.000], ["M9", 141.220, 56.000],
    ["M9", 142.260, 44.000], ["M9", 142.260, 48.000], ["M9", 142.260, 52.000], ["M9", 142.260, 56.000],
    ["M9", 143.300, 44.000], ["M9", 143.300, 48.000], ["M9", 143.300, 52.000], ["M9", 143.300, 56.000],
    ["M9", 144.340, 44.000], ["M9", 144.340, 48.000], ["M9", 144.340, 52.000], ["M9", 144.340, 56.000],
    ["M9", 230.660, 44.000], ["M9", 230.660, 48.000], ["M9", 230.660, 52.000], ["M9", 230.660, 56.000],
    ["M9", 231.700, 44.000], ["M9", 231.700, 48.000], ["M9", 231.700, 52.000], ["M9", 231.700, 56.000],
    ["M9", 232.740, 44.000], ["M9", 232.740, 48.000], ["M9", 232.740, 52.000], ["M9", 232.740, 56.000],
    ["M9", 233.780, 44.000], ["M9", 233.780, 48.000], ["M9", 233.780, 52.000], ["M9", 233.780, 56.000],
    ["M9", 234.820, 44.000], ["M9", 234.820, 48.000], ["M9", 234.820, 52.000], ["M9", 234.820, 56.000],
    ["M9", 235.860, 44.000], ["M9", 235.860, 48.000], ["M9", 235.860, 52.000], ["M9", 235.860, 56.000],
    ["M9", 236.900, 44.000], ["M9", 236.900, 48.000], ["M9", 236.900, 52.000], ["M9", 236.900, 56.000],
    ["M9", 237.940, 44.000], ["M9", 237.940, 48.000], ["M9", 237.940, 52.000], ["M9", 237.940, 56.000],
    ["M9", 238.980, 44.000], ["M9", 238.980, 48.000], ["M9", 238.980, 52.000], ["M9", 238.980, 56.000],
    ["M9", 240.020, 44.000], ["M9", 240.020, 48.000], ["M9", 240.020, 52.000], ["M9", 240.020, 56.000],
    ["M9", 241.060, 44.000], ["M9", 241.060, 48.000], ["M9", 241.060, 52.000], ["M9", 241.060, 56.000],
    ["M9", 242.100, 44.000], ["M9", 242.100, 48.000], ["M9", 242.100, 52.000], ["M9", 242.100, 56.000],
    ["M9", 243.140, 44.000], ["M9", 243.140, 48.000], ["M9", 243.140, 52.000], ["M9", 243.140, 56.000],
    ["M9", 244.180, 44.000], ["M9", 244.180, 48.000], ["M9", 244.180, 52.000], ["M9", 244.180, 56.000],
    ["M9", 245.220, 44.000], ["M9", 245.220, 48.000], ["M9", 245.220, 52.000], ["M9", 245.220, 56.000],
    ["M9", 330.500, 44.000], ["M9", 330.500, 48.000], ["M9", 330.500, 52.000], ["M9", 330.500, 56.000],
    ["M9", 331.540, 44.000], ["M9", 331.540, 48.000], ["M9", 331.540, 52.000], ["M9", 331.540, 56.000],
    ["M9", 332.580, 44.000], ["M9", 332.580, 48.000], ["M9", 332.580, 52.000], ["M9", 332.580, 56.000],
    ["M9", 333.620, 44.000], ["M9", 333.620, 48.000], ["M9", 333.620, 52.000], ["M9", 333.620, 56.000],
    ["M9", 334.660, 44.000], ["M9", 334.660, 48.000], ["M9", 334.660, 52.000], ["M9", 334.660, 56.000],
    ["M9", 335.700, 44.000], ["M9", 335.700, 48.000], ["M9", 335.700, 52.000], ["M9", 335.700, 56.000],
    ["M9", 336.740, 44.000], ["M9", 336.740, 48.000], ["M9", 336.740, 52.000], ["M9", 336.740, 56.000],
    ["M9", 337.780, 44.000], ["M9", 337.780, 48.000], ["M9", 337.780, 52.000], ["M9", 337.780, 56.000],
    ["M9", 338.820, 44.000], ["M9", 338.820, 48.000], ["M9", 338.820, 52.000], ["M9", 338.820, 56.000],
    ["M9", 339.860, 44.000], ["M9", 339.860, 48.000], ["M9", 339.860, 52.000], ["M9", 339.860, 56.000],
    ["M9", 340.900, 44.000], ["M9", 340.900, 48.000], ["M9", 340.900, 52.000], ["M9", 340.900, 56.000],
    ["M9", 341.940, 44.000], ["M9", 341.940, 48.000], ["M9", 341.940, 52.000], ["M9", 341.940, 56.000],
    ["M9", 342.980, 44.000], ["M9", 342.980, 48.000], ["M9", 342.980, 52.000], ["M9", 342.980, 56.000],
    ["M9", 344.020, 44.000], ["M9", 344.020, 48.000], ["M9", 344.020, 52.000], ["M9", 344.020, 56.000],
    ["M9", 345.060, 44.000], ["M9", 345.060, 48.000], ["M9", 345.060, 52.000], ["M9", 345.060, 56.000],
    ["M9", 79.860, 94.000], ["M9", 79.860, 98.000], ["M9", 79.860, 102.000], ["M9", 79.860, 106.000],
    ["M9", 80.900, 94.000], ["M9", 80.900, 98.000], ["M9", 80.900, 102.000], ["M9", 80.900, 106.000],
    ["M9", 81.940, 94.000], ["M9", 81.940, 98.000], ["M9", 81.940, 102.000], ["M9", 81.940, 106.000],
    ["M9", 82.980, 94.000], ["M9", 82.980, 98.000], ["M9", 82.980, 102.000], ["M9", 82.980, 106.000],
    ["M9", 84.020, 94.000], ["M9", 84.020, 98.000], ["M9", 84.020, 102.000], ["M9", 84.020, 106.000],
    ["M9", 85.060, 94.000], ["M9", 85.060, 98.000], ["M9", 85.060, 102.000], ["M9", 85.060, 106.000],
    ["M9", 86.100, 94.000], ["M9", 86.100, 98.000], ["M9", 86.100, 102.000], ["M9", 86.100, 106.000],
    ["M9", 87.140, 94.000], ["M9", 87.140, 98.000], ["M9", 87.140, 102.000], ["M9", 87.140, 106.000],
    ["M9", 88.180, 94.000], ["M9", 88.180, 98.000], ["M9", 88.180, 102.000], ["M9", 88.180, 106.000],
    ["M9", 89.220, 94.000], ["M9", 89.220, 98.000], ["M9", 89.220, 102.000], ["M9", 89.220, 106.000],
    ["M9", 90.260, 94.000], ["M9", 90.260, 98.000], ["M9", 90.260, 102.000], ["M9", 90.260, 106.000],
    ["M9", 91.300, 94.000], ["M9", 91.300, 98.000], ["M9", 91.300, 102.000], ["M9", 91.300, 106.000],
    ["M9", 92.340, 94.000], ["M9", 92.340, 98.000], ["M9", 92.340, 102.000], ["M9", 92.340, 106.000],
    ["M9", 93.380, 94.000], ["M9", 93.380, 98.000], ["M9", 93.380, 102.000], ["M9", 93.380, 106.000],
    ["M9", 94.420, 94.000], ["M9", 94.420, 98.000], ["M9", 94.420, 102.000], ["M9", 94.420, 106.000],
    ["M9", 180.740, 94.000], ["M9", 180.740, 98.000], ["M9", 180.740, 102.000], ["M9", 180.740, 106.000],
    ["M9", 181.780, 94.000], ["M9", 181.780, 98.000], ["M9", 181.780, 102.000], ["M9", 181.780, 106.000],
    ["M9", 182.820, 94.000], ["M9", 182.820, 98.000], ["M9", 182.820, 102.000], ["M9", 182.820, 106.000],
    ["M9", 183.860, 94.000], ["M9", 183.860, 98.000], ["M9", 183.860, 102.000], ["M9", 183.860, 106.000],
    ["M9", 184.900, 94.000], ["M9", 184.900, 98.000], ["M9", 184.900, 102.000], ["M9", 184.900, 106.000],
    ["M9", 185.940, 94.000], ["M9", 185.940, 98.000], ["M9", 185.940, 102.000], ["M9", 185.940, 106.000],
    ["M9", 186.980, 94.000], ["M9", 186.980, 98.000], ["M9", 186.980, 102.000], ["M9", 186.980, 106.000],
    ["M9", 188.020, 94.000], ["M9", 188.020, 98.000], ["M9", 188.020, 102.000], ["M9", 188.020, 106.000],
    ["M9", 189.060, 94.000], ["M9", 189.060, 98.000], ["M9", 189.060, 102.000], ["M9", 189.060, 106.000],
    ["M9", 190.100, 94.000], ["M9", 190.100, 98.000], ["M9", 190.100, 102.000], ["M9", 190.100, 106.000],
    ["M9", 191.140, 94.000], ["M9", 191.140, 98.000], ["M9", 191.140, 102.000], ["M9", 191.140, 106.000],
    ["M9", 192.180, 94.000], ["M9", 192.180, 98.000], ["M9", 192.180, 102.000], ["M9", 192.180, 106.000],
    ["M9", 193.220, 94.000], ["M9", 193.220, 98.000], ["M9", 193.220, 102.000], ["M9", 193.220, 106.000],
    ["M9", 194.260, 94.000], ["M9", 194.260, 98.000], ["M9", 194.260, 102.000], ["M9", 194.260, 106.000],
    ["M9", 280.580, 94.000], ["M9", 280.580, 98.000], ["M9", 280.580, 102.000], ["M9", 280.580, 106.000],
    ["M9", 281.620, 94.000], ["M9", 281.620, 98.000], ["M9", 281.620, 102.000], ["M9", 281.620, 106.000],
    ["M9", 282.660, 94.000], ["M9", 282.660, 98.000], ["M9", 282.660, 102.000], ["M9", 282.660, 106.000],
    ["M9", 283.700, 94.000], ["M9", 283.700, 98.000], ["M9", 283.700, 102.000], ["M9", 283.700, 106.000],
    ["M9", 284.740, 94.000], ["M9", 284.740, 98.000], ["M9", 284.740, 102.000], ["M9", 284.740, 106.000],
    ["M9", 285.780, 94.000], ["M9", 285.780, 98.000], ["M9", 285.780, 102.000], ["M9", 285.780, 106.000],
    ["M9", 286.820, 94.000], ["M9", 286.820, 98.000], ["M9", 286.820, 102.000], ["M9", 286.820, 106.000],
    ["M9", 287.860, 94.000], ["M9", 287.860, 98.000], ["M9", 287.860, 102.000], ["M9", 287.860, 106.000],
    ["M9", 288.900, 94.000], ["M9", 288.900, 98.000], ["M9", 288.900, 102.000], ["M9", 288.900, 106.000],
    ["M9", 289.940, 94.000], ["M9", 289.940, 98.000], ["M9", 289.940, 102.000], ["M9", 289.940, 106.000],
    ["M9", 290.980, 94.000], ["M9", 290.980, 98.000], ["M9", 290.980, 102.000], ["M9", 290.980, 106.000],
    ["M9", 292.020, 94.000], ["M9", 292.020, 98.000], ["M9", 292.020, 102.000], ["M9", 292.020, 106.000],
    ["M9", 293.060, 94.000], ["M9", 293.060, 98.000], ["M9", 293.060, 102.000], ["M9", 293.060, 106.000],
    ["M9", 294.100, 94.000], ["M9", 294.100, 98.000], ["M9", 294.100, 102.000], ["M9", 294.100, 106.000],
    ["M9", 295.140, 94.000], ["M9", 295.140, 98.000], ["M9", 295.140, 102.000], ["M9", 295.140, 106.000],
    ["M9", 29.940, 144.000], ["M9", 29.940, 148.000], ["M9", 29.940, 152.000], ["M9", 29.940, 156.000],
    ["M9", 30.980, 144.000], ["M9", 30.980, 148.000], ["M9", 30.980, 152.000], ["M9", 30.980, 156.000],
    ["M9", 32.020, 144.000], ["M9", 32.020, 148.000], ["M9", 32.020, 152.000], ["M9", 32.020, 156.000],
    ["M9", 33.060, 144.000], ["M9", 33.060, 148.000], ["M9", 33.060, 152.000], ["M9", 33.060, 156.000],
    ["M9", 34.100, 144.000], ["M9", 34.100, 148.000], ["M9", 34.100, 152.000], ["M9", 34.100, 156.000],
    ["M9", 35.140, 144.000], ["M9", 35.140, 148.000], ["M9", 35.140, 152.000], ["M9", 35.140, 156.000],
    ["M9", 36.180, 144.000], ["M9", 36.180, 148.000], ["M9", 36.180, 152.000], ["M9", 36.180, 156.000],
    ["M9", 37.220, 144.000], ["M9", 37.220, 148.000], ["M9", 37.220, 152.000], ["M9", 37.220, 156.000],
    ["M9", 38.260, 144.000], ["M9", 38.260, 148.000], ["M9", 38.260, 152.000], ["M9", 38.260, 156.000],
    ["M9", 39.300, 144.000], ["M9", 39.300, 148.000], ["M9", 39.300, 152.000], ["M9", 39.300, 156.000],
    ["M9", 40.340, 144.000], ["M9", 40.340, 148.000], ["M9", 40.340, 152.000], ["M9", 40.340, 156.000],
    ["M9", 41.380, 144.000], ["M9", 41.380, 148.000], ["M9", 41.380, 152.000], ["M9", 41.380, 156.000],
    ["M9", 42.420, 144.000], ["M9", 42.420, 148.000], ["M9", 42.420, 152.000], ["M9", 42.420, 156.000],
    ["M9", 43.460, 144.000], ["M9", 43.460, 148.000], ["M9", 43.460, 152.000], ["M9", 43.460, 156.000],
    ["M9", 44.500, 144.000], ["M9", 44.500, 148.000], ["M9", 44.500, 152.000], ["M9", 44.500, 156.000],
    ["M9", 129.780, 144.000], ["M9", 129.780, 148.000], ["M9", 129.780, 152.000], ["M9", 129.780, 156.000],
    ["M9", 130.820, 144.000], ["M9", 130.820, 148.000], ["M9", 130.820, 152.000], ["M9", 130.820, 156.000],
    ["M9", 131.860, 144.000], ["M9", 131.860, 148.000], ["M9", 131.860, 152.000], ["M9", 131.860, 156.000],
    ["M9", 132.900, 144.000], ["M9", 132.900, 148.000], ["M9", 132.900, 152.000], ["M9", 132.900, 156.000],
    ["M9", 133.940, 144.000], ["M9", 133.940, 148.000], ["M9", 133.940, 152.000], ["M9", 133.940, 156.000],
    ["M9", 134.980, 144.000], ["M9", 134.980, 148.000], ["M9", 134.980, 152.000], ["M9", 134.980, 156.000],
    ["M9", 136.020, 144.000], ["M9", 136.020, 148.000], ["M9", 136.020, 152.000], ["M9", 136.020, 156.000],
    ["M9", 137.060, 144.000], ["M9", 137.060, 148.000], ["M9", 137.060, 152.000], ["M9", 137.060, 156.000],
    ["M9", 138.100, 144.000], ["M9", 138.100, 148.000], ["M9", 138.100, 152.000], ["M9", 138.100, 156.000],
    ["M9", 139.140, 144.000], ["M9", 139.140, 148.000], ["M9", 139.140, 152.000], ["M9", 139.140, 156.000],
    ["M9", 140.180, 144.000], ["M9", 140.180, 148.000], ["M9", 140.180, 152.000], ["M9", 140.180, 156.000],
    ["M9", 141.220, 144.000], ["M9", 141.220, 148.000], ["M9", 141.220, 152.000], ["M9", 141.220, 156.000],
    ["M9", 142.260, 144.000], ["M9", 142.260, 148.000], ["M9", 142.260, 152.000], ["M9", 142.260, 156.000],
    ["M9", 143.300, 144.000], ["M9", 143.300, 148.000], ["M9", 143.300, 152.000], ["M9", 143.300, 156.000],
    ["M9", 144.340, 144.000], ["M9", 144.340, 148.000], ["M9", 144.340, 152.000], ["M9", 144.340, 156.000],
    ["M9", 230.660, 144.000], ["M9", 230.660, 148.000], ["M9", 230.660, 152.000], ["M9", 230.660, 156.000],
    ["M9", 231.700, 144.000], ["M9", 231.700, 148.000], ["M9", 231.700, 152.000], ["M9", 231.700, 156.000],
    ["M9", 232.740, 144.000], ["M9", 232.740, 148.000], ["M9", 232.740, 152.000], ["M9", 232.740, 156.000],
    ["M9", 233.780, 144.000], ["M9", 233.780, 148.000], ["M9", 233.780, 152.000], ["M9", 233.780, 156.000],
    ["M9", 234.820, 144.000], ["M9", 234.820, 148.000], ["M9", 234.820, 152.000], ["M9", 234.820, 156.000],
    ["M9", 235.860, 144.000], ["M9", 235.860, 148.000], ["M9", 235.860, 152.000], ["M9", 235.860, 156.000],
    ["M9", 236.900, 144.000], ["M9", 236.900, 148.000], ["M9", 236.900, 152.000], ["M9", 236.900, 156.000],
    ["M9", 237.940, 144.000], ["M9", 237.940, 148.000], ["M9", 237.940, 152.000], ["M9", 237.940, 156.000],
    ["M9", 238.980, 144.000], ["M9", 238.980, 148.000], ["M9", 238.980, 152.000], ["M9", 238.980, 156.000],
    ["M9", 240.020, 144.000], ["M9", 240.020, 148.000], ["M9", 240.020, 152.000], ["M9", 240.020, 156.000],
    ["M9", 241.060, 144.000], ["M9", 241.060, 148.000], ["M9", 241.060, 152.000], ["M9", 241.060, 156.000],
    ["M9", 242.100, 144.000], ["M9", 242.100, 148.000], ["M9", 242.100, 152.000], ["M9", 242.100, 156.000],
    ["M9", 243.140, 144.000], ["M9", 243.140, 148.000], ["M9", 243.140, 152.000], ["M9", 243.140, 156.000],
    ["M9", 244.180, 144.000], ["M9", 244.180, 148.000], ["M9", 244.180, 152.000], ["M9", 244.180, 156.000],
    ["M9", 245.220, 144.000], ["M9", 245.220, 148.000], ["M9", 245.220, 152.000], ["M9", 245.220, 156.000],
    ["M9", 330.500, 144.000], ["M9", 330.500, 148.000], ["M9", 330.500, 152.000], ["M9", 330.500, 156.000],
    ["M9", 331.540, 144.000], ["M9", 331.540, 148.000], ["M9", 331.540, 152.000], ["M9", 331.540, 156.000],
    ["M9", 332.580, 144.000], ["M9", 332.580, 148.000], ["M9", 332.580, 152.000], ["M9", 332.580, 156.000],
    ["M9", 333.620, 144.000], ["M9", 333.620, 148.000], ["M9", 333.620, 152.000], ["M9", 333.620, 156.000],
    ["M9", 334.660, 144.000], ["M9", 334.660, 148.000], ["M9", 334.660, 152.000], ["M9", 334.660, 156.000],
    ["M9", 335.700, 144.000], ["M9", 335.700, 148.000], ["M9", 335.700, 152.000], ["M9", 335.700, 156.000],
    ["M9", 336.740, 144.000], ["M9", 336.740, 148.000], ["M9", 336.740, 152.000], ["M9", 336.740, 156.000],
    ["M9", 337.780, 144.000], ["M9", 337.780, 148.000], ["M9", 337.780, 152.000], ["M9", 337.780, 156.000],
    ["M9", 338.820, 144.000], ["M9", 338.820, 148.000], ["M9", 338.820, 152.000], ["M9", 338.820, 156.000],
    ["M9", 339.860, 144.000], ["M9", 339.860, 148.000], ["M9", 339.860, 152.000], ["M9", 339.860, 156.000],
    ["M9", 340.900, 144.000], ["M9", 340.900, 148.000], ["M9", 340.900, 152.000], ["M9", 340.900, 156.000],
    ["M9", 341.940, 144.000], ["M9", 341.940, 148.000], ["M9", 341.940, 152.000], ["M9", 341.940, 156.000],
    ["M9", 342.980, 144.000], ["M9", 342.980, 148.000], ["M9", 342.980, 152.000], ["M9", 342.980, 156.000],
    ["M9", 344.020, 144.000], ["M9", 344.020, 148.000], ["M9", 344.020, 152.000], ["M9", 344.020, 156.000],
    ["M9", 345.060, 144.000], ["M9", 345.060, 148.000], ["M9", 345.060, 152.000], ["M9", 345.060, 156.000],
]
sources.VSS = [
    ["M9", 30.460, 2.000], ["M9", 30.460, 6.000], ["M9", 31.500, 2.000], ["M9", 31.500, 6.000],
    ["M9", 32.540, 2.000], ["M9", 32.540, 6.000], ["M9", 33.580, 2.000], ["M9", 33.580, 6.000],
    ["M9", 34.620, 2.000], ["M9", 34.620, 6.000], ["M9", 35.660, 2.000], ["M9", 35.660, 6.000],
    ["M9", 36.700, 2.000], ["M9", 36.700, 6.000], ["M9", 37.740, 2.000], ["M9", 37.740, 6.000],
    ["M9", 38.780, 2.000], ["M9", 38.780, 6.000], ["M9", 39.820, 2.000], ["M9", 39.820, 6.000],
    ["M9", 40.860, 2.000], ["M9", 40.860, 6.000], ["M9", 41.900, 2.000], ["M9", 41.900, 6.000],
    ["M9", 42.940, 2.000], ["M9", 42.940, 6.000], ["M9", 43.980, 2.000], ["M9", 43.980, 6.000],
    ["M9", 45.020, 2.000], ["M9", 45.020, 6.000], ["M9", 130.300, 2.000], ["M9", 130.300, 6.000],
    ["M9", 131.340, 2.000], ["M9", 131.340, 6.000], ["M9", 132.380, 2.000], ["M9", 132.380, 6.000],
    ["M9", 133.420, 2.000], ["M9", 133.420, 6.000], ["M9", 134.460, 2.000], ["M9", 134.460, 6.000],
    ["M9", 135.500, 2.000], ["M9", 135.500, 6.000], ["M9", 136.540, 2.000], ["M9", 136.540, 6.000],
    ["M9", 137.580, 2.000], ["M9", 137.580, 6.000], ["M9", 138.620, 2.000], ["M9", 138.620, 6.000],
    ["M9", 139.660, 2.000], ["M9", 139.660, 6.000], ["M9", 140.700, 2.000], ["M9", 140.700, 6.000],
    ["M9", 141.740, 2.000], ["M9", 141.740, 6.000], ["M9", 142.780, 2.000], ["M9", 142.780, 6.000],
    ["M9", 143.820, 2.000], ["M9", 143.820, 6.000], ["M9", 144.860, 2.000], ["M9", 144.860, 6.000],
    ["M9", 230.140, 2.000], ["M9", 230.140, 6.000], ["M9", 231.180, 2.000], ["M9", 231.180, 6.000],
    ["M9", 232.220, 2.000], ["M9", 232.220, 6.000], ["M9", 233.260, 2.000], ["M9", 233.260, 6.000],
    ["M9", 234.300, 2.000], ["M9", 234.300, 6.000], ["M9", 235.340, 2.000], ["M9", 235.340, 6.000],
    ["M9", 236.380, 2.000], ["M9", 236.380, 6.000], ["M9", 237.420, 2.000], ["M9", 237.420, 6.000],
    ["M9", 238.460, 2.000], ["M9", 238.460, 6.000], ["M9", 239.500, 2.000], ["M9", 239.500, 6.000],
    ["M9", 240.540, 2.000], ["M9", 240.540, 6.000], ["M9", 241.580, 2.000], ["M9", 241.580, 6.000],
    ["M9", 242.620, 2.000], ["M9", 242.620, 6.000], ["M9", 243.660, 2.000], ["M9", 243.660, 6.000],
    ["M9", 244.700, 2.000], ["M9", 244.700, 6.000], ["M9", 329.980, 2.000], ["M9", 329.980, 6.000],
    ["M9", 331.020, 2.000], ["M9", 331.020, 6.000], ["M9", 332.060, 2.000], ["M9", 332.060, 6.000],
    ["M9", 333.100, 2.000], ["M9", 333.100, 6.000], ["M9", 334.140, 2.000], ["M9", 334.140, 6.000],
    ["M9", 335.180, 2.000], ["M9", 335.180, 6.000], ["M9", 336.220, 2.000], ["M9", 336.220, 6.000],
    ["M9", 337.260, 2.000], ["M9", 337.260, 6.000], ["M9", 338.300, 2.000], ["M9", 338.300, 6.000],
    ["M9", 339.340, 2.000], ["M9", 339.340, 6.000], ["M9", 340.380, 2.000], ["M9", 340.380, 6.000],
    ["M9", 341.420, 2.000], ["M9", 341.420, 6.000], ["M9", 342.460, 2.000], ["M9", 342.460, 6.000],
    ["M9", 343.500, 2.000], ["M9", 343.500, 6.000], ["M9", 344.540, 2.000], ["M9", 344.540, 6.000],
    ["M9", 80.380, 44.000], ["M9", 80.380, 48.000], ["M9", 80.380, 52.000], ["M9", 80.380, 56.000],
    ["M9", 81.420, 44.000], ["M9", 81.420, 48.000], ["M9", 81.420, 52.000], ["M9", 81.420, 56.000],
    ["M9", 82.460, 44.000], ["M9", 82.460, 48.000], ["M9", 82.460, 52.000], ["M9", 82.460, 56.000],
    ["M9", 83.500, 44.000], ["M9", 83.500, 48.000], ["M9", 83.500, 52.000], ["M9", 83.500, 56.000],
    ["M9", 84.540, 44.000], ["M9", 84.540, 48.000], ["M9", 84.540, 52.000], ["M9", 84.540, 56.000],
    ["M9", 85.580, 44.000], ["M9", 85.580, 48.000], ["M9", 85.580, 52.000], ["M9", 85.580, 56.000],
    ["M9", 86.620, 44.000], ["M9", 86.620, 48.000], ["M9", 86.620, 52.000], ["M9", 86.620, 56.000],
    ["M9", 87.660, 44.000], ["M9", 87.660, 48.000], ["M9", 87.660, 52.000], ["M9", 87.660, 56.000],
    ["M9", 88.700, 44.000], ["M9", 88.700, 48.000], ["M9", 88.700, 52.000], ["M9", 88.700, 56.000],
    ["M9", 89.740, 44.000], ["M9", 89.740, 48.000], ["M9", 89.740, 52.000], ["M9", 89.740, 56.000],
    ["M9", 90.780, 44.000], ["M9", 90.780, 48.000], ["M9", 90.780, 52.000], ["M9", 90.780, 56.000],
    ["M9", 91.820, 44.000], ["M9", 91.820, 48.000], ["M9", 91.820, 52.000], ["M9", 91.820, 56.000],
    ["M9", 92.860, 44.000], ["M9", 92.860, 48.000], ["M9", 92.860, 52.000], ["M9", 92.860, 56.000],
    ["M9", 93.900, 44.000], ["M9", 93.900, 48.000], ["M9", 93.900, 52.000], ["M9", 93.900, 56.000],
    ["M9", 94.940, 44.000], ["M9", 94.940, 48.000], ["M9", 94.940, 52.000], ["M9", 94.940, 56.000],
    ["M9", 180.220, 44.000], ["M9", 180.220, 48.000], ["M9", 180.220, 52.000], ["M9", 180.220, 56.000],
    ["M9", 181.260, 44.000], ["M9", 181.260, 48.000], ["M9", 181.260, 52.000], ["M9", 181.260, 56.000],
    ["M9", 182.300, 44.000], ["M9", 182.300, 48.000], ["M9", 182.300, 52.000], ["M9", 182.300, 56.000],
    ["M9", 183.340, 44.000], ["M9", 183.340, 48.000], ["M9", 183.340, 52.000], ["M9", 183.340, 56.000],
    ["M9", 184.380, 44.000], ["M9", 184.380, 48.000], ["M9", 184.380, 52.000], ["M9", 184.380, 56.000],
    ["M9", 185.420, 44.000], ["M9", 185.420, 48.000], ["M9", 185.420, 52.000], ["M9", 185.420, 56.000],
    ["M9", 186.460, 44.000], ["M9", 186.460, 48.000], ["M9", 186.460, 52.000], ["M9", 186.460, 56.000],
    ["M9", 187.500, 44.000], ["M9", 187.500, 48.000], ["M9", 187.500, 52.000], ["M9", 187.500, 56.000],
    ["M9", 188.540, 44.000], ["M9", 188.540, 48.000], ["M9", 188.540, 52.000], ["M9", 188.540, 56.000],
    ["M9", 189.580, 44.000], ["M9", 189.580, 48.000], ["M9", 189.580, 52.000], ["M9", 189.580, 56.000],
    ["M9", 190.620, 44.000], ["M9", 190.620, 48.000], ["M9", 190.620, 52.000], ["M9", 190.620, 56.000],
    ["M9", 191.660, 44.000], ["M9", 191.660, 48.000], ["M9", 191.660, 52.000], ["M9", 191.660, 56.000],
    ["M9", 192.700, 44.000], ["M9", 192.700, 48.000], ["M9", 192.700, 52.000], ["M9", 192.700, 56.000],
    ["M9", 193.740, 44.000], ["M9", 193.740, 48.000], ["M9", 193.740, 52.000], ["M9", 193.740, 56.000],
    ["M9", 194.780, 44.000], ["M9", 194.780, 48.000], ["M9", 194.780, 52.000], ["M9", 194.780, 56.000],
    ["M9", 280.060, 44.000], ["M9", 280.060, 48.000], ["M9", 280.060, 52.000], ["M9", 280.060, 56.000],
    ["M9", 281.100, 44.000], ["M9", 281.100, 48.000], ["M9", 281.100, 52.000], ["M9", 281.100, 56.000],
    ["M9", 282.140, 44.000], ["M9", 282.140, 48.000], ["M9", 282.140, 52.000], ["M9", 282.140, 56.000],
    ["M9", 283.180, 44.000], ["M9", 283.180, 48.000], ["M9", 283.180, 52.000], ["M9", 283.180, 56.000],
    ["M9", 284.220, 44.000], ["M9", 284.220, 48.000], ["M9", 284.220, 52.000], ["M9", 284.220, 56.000],
    ["M9", 285.260, 44.000], ["M9", 285.260, 48.000], ["M9", 285.260, 52.000], ["M9", 285.260, 56.000],
    ["M9", 286.300, 44.000], ["M9", 286.300, 48.000], ["M9", 286.300, 52.000], ["M9", 286.300, 56.000],
    ["M9", 287.340, 44.000], ["M9", 287.340, 48.000], ["M9", 287.340, 52.000], ["M9", 287.340, 56.000],
    ["M9", 288.380, 44.000], ["M9", 288.380, 48.000], ["M9", 288.380, 52.000], ["M9", 288.380, 56.000],
    ["M9", 289.420, 44.000], ["M9", 289.420, 48.000], ["M9", 289.420, 52.000], ["M9", 289.420, 56.000],
    ["M9", 290.460, 44.000], ["M9", 290.460, 48.000], ["M9", 290.460, 52.000], ["M9", 290.460, 56.000],
    ["M9", 291.500, 44.000], ["M9", 291.500, 48.000], ["M9", 291.500, 52.000], ["M9", 291.500, 56.000],
    ["M9", 292.540, 44.000], ["M9", 292.540, 48.000], ["M9", 292.540, 52.000], ["M9", 292.540, 56.000],
    ["M9", 293.580, 44.000], ["M9", 293.580, 48.000], ["M9", 293.580, 52.000], ["M9", 293.580, 56.000],
    ["M9", 294.620, 44.000], ["M9", 294.620, 48.000], ["M9", 294.620, 52.000], ["M9", 294.620, 56.000],
    ["M9", 30.460, 94.000], ["M9", 30.460, 98.000], ["M9", 30.460, 102.000], ["M9", 30.460, 106.000],
    ["M9", 31.500, 94.000], ["M9", 31.500, 98.000], ["M9", 31.500, 102.000], ["M9", 31.500, 106.000],
    ["M9", 32.540, 94.000], ["M9", 32.540, 98.000], ["M9", 32.540, 102.000], ["M9", 32.540, 106.000],
    ["M9", 33.580, 94.000], ["M9", 33.580, 98.000], ["M9", 33.580, 102.000], ["M9", 33.580, 106.000],
    ["M9", 34.620, 94.000], ["M9", 34.620, 98.000], ["M9", 34.620, 102.000], ["M9", 34.620, 106.000],
    ["M9", 35.660, 94.000], ["M9", 35.660, 98.000], ["M9", 35.660, 102.000], ["M9", 35.660, 106.000],
    ["M9", 36.700, 94.000], ["M9", 36.700, 98.000], ["M9", 36.700, 102.000], ["M9", 36.700, 106.000],
    ["M9", 37.740, 94.000], ["M9", 37.740, 98.000], ["M9", 37.740, 102.000], ["M9", 37.740, 106.000],
    ["M9", 38.780, 94.000], ["M9", 38.780, 98.000], ["M9", 38.780, 102.000], ["M9", 38.780, 106.000],
    ["M9", 39.820, 94.000], ["M9", 39.820, 98.000], ["M9", 39.820, 102.000], ["M9", 39.820, 106.000],
    ["M9", 40.860, 94.000], ["M9", 40.860, 98.000], ["M9", 40.860, 102.000], ["M9", 40.860, 106.000],
    ["M9", 41.900, 94.000], ["M9", 41.900, 98.000], ["M9", 41.900, 102.000], ["M9", 41.900, 106.000],
    ["M9", 42.940, 94.000], ["M9", 42.940, 98.000], ["M9", 42.940, 102.000], ["M9", 42.940, 106.000],
    ["M9", 43.980, 94.000], ["M9", 43.980, 98.000], ["M9", 43.980, 102.000], ["M9", 43.980, 106.000],
    ["M9", 45.020, 94.000], ["M9", 45.020, 98.000], ["M9", 45.020, 102.000], ["M9", 45.020, 106.000],
    ["M9", 130.300, 94.000], ["M9", 130.300, 98.000], ["M9", 130.300, 102.000], ["M9", 130.300, 106.000],
    ["M9", 131.340, 94.000], ["M9", 131.340, 98.000], ["M9", 131.340, 102.000], ["M9", 131.340, 106.000],
    ["M9", 132.380, 94.000], ["M9", 132.380, 98.000], ["M9", 132.380, 102.000], ["M9", 132.380, 106.000],
    ["M9", 133.420, 94.000], ["M9", 133.420, 98.000], ["M9", 133.420, 102.000], ["M9", 133.420, 106.000],
    ["M9", 134.460, 94.000], ["M9", 134.460, 98.000], ["M9", 134.460, 102.000], ["M9", 134.460, 106.000],
    ["M9", 135.500, 94.000], ["M9", 135.500, 98.000], ["M9", 135.500, 102.000], ["M9", 135.500, 106.000],
    ["M9", 136.540, 94.000], ["M9", 136.540, 98.000], ["M9", 136.540, 102.000], ["M9", 136.540, 106.000],
    ["M9", 137.580, 94.000], ["M9", 137.580, 98.000], ["M9", 137.580, 102.000], ["M9", 137.580, 106.000],
    ["M9", 138.620, 94.000], ["M9", 138.620, 98.000], ["M9", 138.620, 102.000], ["M9", 138.620, 106.000],
    ["M9", 139.660, 94.000], ["M9", 139.660, 98.000], ["M9", 139.660, 102.000], ["M9", 139.660, 106.000],
    ["M9", 140.700, 94.000], ["M9", 140.700, 98.000], ["M9", 140.700, 102.000], ["M9", 140.700, 106.000],
    ["M9", 141.740, 94.000], ["M9", 141.740, 98.000], ["M9", 141.740, 102.000], ["M9", 141.740, 106.000],
    ["M9", 142.780, 94.000], ["M9", 142.780, 98.000], ["M9", 142.780, 102.000], ["M9", 142.780, 106.000],
    ["M9", 143.820, 94.000], ["M9", 143.820, 98.000], ["M9", 143.820, 102.000], ["M9", 143.820, 106.000],
    ["M9", 144.860, 94.000], ["M9", 144.860, 98.000], ["M9", 144.860, 102.000], ["M9", 144.860, 106.000],
    ["M9", 230.140, 94.000], ["M9", 230.140, 98.000], ["M9", 230.140, 102.000], ["M9", 230.140, 106.000],
    ["M9", 231.180, 94.000], ["M9", 231.180, 98.000], ["M9", 231.180, 102.000], ["M9", 231.180, 106.000],
    ["M9", 232.220, 94.000], ["M9", 232.220, 98.000], ["M9", 232.220, 102.000], ["M9", 232.220, 106.000],
    ["M9", 233.260, 94.000], ["M9", 233.260, 98.000], ["M9", 233.260, 102.000], ["M9", 233.260, 106.000],
    ["M9", 234.300, 94.000], ["M9", 234.300, 98.000], ["M9", 234.300, 102.000], ["M9", 234.300, 106.000],
    ["M9", 235.340, 94.000], ["M9", 235.340, 98.000], ["M9", 235.340, 102.000], ["M9", 235.340, 106.000],
    ["M9", 236.380, 94.000], ["M9", 236.380, 98.000], ["M9", 236.380, 102.000], ["M9", 236.380, 106.000],
    ["M9", 237.420, 94.000], ["M9", 237.420, 98.000], ["M9", 237.420, 102.000], ["M9", 237.420, 106.000],
    ["M9", 238.460, 94.000], ["M9", 238.460, 98.000], ["M9", 238.460, 102.000], ["M9", 238.460, 106.000],
    ["M9", 239.500, 94.000], ["M9", 239.500, 98.000], ["M9", 239.500, 102.000], ["M9", 239.500, 106.000],
    ["M9", 240.540, 94.000], ["M9", 240.540, 98.000], ["M9", 240.540, 102.000], ["M9", 240.540, 106.000],
    ["M9", 241.580, 94.000], ["M9", 241.580, 98.000], ["M9", 241.580, 102.000], ["M9", 241.580, 106.000],
    ["M9", 242.620, 94.000], ["M9", 242.620, 98.000], ["M9", 242.620, 102.000], ["M9", 242.620, 106.000],
    ["M9", 243.660, 94.000], ["M9", 243.660, 98.000], ["M9", 243.660, 102.000], ["M9", 243.660, 106.000],
    ["M9", 244.700, 94.000], ["M9", 244.700, 98.000], ["M9", 244.700, 102.000], ["M9", 244.700, 106.000],
    ["M9", 329.980, 94.000], ["M9", 329.980, 98.000], ["M9", 329.980, 102.000], ["M9", 329.980, 106.000],
    ["M9", 331.020, 94.000], ["M9", 331.020, 98.000], ["M9", 331.020, 102.000], ["M9", 331.020, 106.000],
    ["M9", 332.060, 94.000], ["M9", 332.060, 98.000], ["M9", 332.060, 102.000], ["M9", 332.060, 106.000],
    ["M9", 333.100, 94.000], ["M9", 333.100, 98.000], ["M9", 333.100, 102.000], ["M9", 333.100, 106.000],
    ["M9", 334.140, 94.000], ["M9", 334.140, 98.000], ["M9", 334.140, 102.000], ["M9", 334.140, 106.000],
    ["M9", 335.180, 94.000], ["M9", 335.180, 98.000], ["M9", 335.180, 102.000], ["M9", 335.180, 106.000],
    ["M9", 336.220, 94.000], ["M9", 336.220, 98.000], ["M9", 336.220, 102.000], ["M9", 336.220, 106.000],
    ["M9", 337.260, 94.000], ["M9", 337.260, 98.000], ["M9", 337.260, 102.000], ["M9", 337.260, 106.000],
    ["M9", 338.300, 94.000], ["M9", 338.300, 98.000], ["M9", 338.300, 102.000], ["M9", 338.300, 106.000],
    ["M9", 339.340, 94.000], ["M9", 339.340, 98.000], ["M9", 339.340, 102.000], ["M9", 339.340, 106.000],
    ["M9", 340.380, 94.000], ["M9", 340.380, 98.000], ["M9", 340.380, 102.000], ["M9", 340.380, 106.000],
    ["M9", 341.420, 94.000], ["M9", 341.420, 98.000], ["M9", 341.420, 102.000], ["M9", 341.420, 106.000],
    ["M9", 342.460, 94.000], ["M9", 342.460, 98.000], ["M9", 342.460, 102.000], ["M9", 342.460, 106.000],
    ["M9", 343.500, 94.000], ["M9", 343.500, 98.000], ["M9", 343.500, 102.000], ["M9", 343.500, 106.000],
    ["M9", 344.540, 94.000], ["M9", 344.540, 98.000], ["M9", 344.540, 102.000], ["M9", 344.540, 106.000],
    ["M9", 80.380, 144.000], ["M9", 80.380, 148.000], ["M9", 80.380, 152.000], ["M9", 80.380, 156.000],
    ["M9", 81.420, 144.000], ["M9", 81.420, 148.000], ["M9", 81.420, 152.000], ["M9", 81.420, 156.000],
    ["M9", 82.460, 144.000], ["M9", 82.460, 148.000], ["M9", 82.460, 152.000], ["M9", 82.460, 156.000],
    ["M9", 83.500, 144.000], ["M9", 83.500, 148.000], ["M9", 83.500, 152.000], ["M9", 83.500, 156.000],
    ["M9", 84.540, 144.000], ["M9", 84.540, 148.000], ["M9", 84.540, 152.000], ["M9", 84.540, 156.000],
    ["M9", 85.580, 144.000], ["M9", 85.580, 148.000], ["M9", 85.580, 152.000], ["M9", 85.580, 156.000],
    ["M9", 86.620, 144.000], ["M9", 86.620, 148.000], ["M9", 86.620, 152.000], ["M9", 86.620, 156.000],
    ["M9", 87.660, 144.000], ["M9", 87.660, 148.000], ["M9", 87.660, 152.000], ["M9", 87.660, 156.000],
    ["M9", 88.700, 144.000], ["M9", 88.700, 148.000], ["M9", 88.700, 152.000], ["M9", 88.700, 156.000],
    ["M9", 89.740, 144.000], ["M9", 89.740, 148.000], ["M9", 89.740, 152.000], ["M9", 89.740, 156.000],
    ["M9", 90.780, 144.000], ["M9", 90.780, 148.000], ["M9", 90.780, 152.000], ["M9", 90.780, 156.000],
    ["M9", 91.820, 144.000], ["M9", 91.820, 148.000], ["M9", 91.820, 152.000], ["M9", 91.820, 156.000],
    ["M9", 92.860, 144.000], ["M9", 92.860, 148.000], ["M9", 92.860, 152.000], ["M9", 92.860, 156.000],
    ["M9", 93.900, 144.000], ["M9", 93.900, 148.000], ["M9", 93.900, 152.000], ["M9", 93.900, 156.000],
    ["M9", 94.940, 144.000], ["M9", 94.940, 148.000], ["M9", 94.940, 152.000], ["M9", 94.940, 156.000],
    ["M9", 180.220, 144.000], ["M9", 180.220, 148.000], ["M9", 180.220, 152.000], ["M9", 180.220, 156.000],
    ["M9", 181.260, 144.000], ["M9", 181.260, 148.000], ["M9", 181.260, 152.000], ["M9", 181.260, 156.000],
    ["M9", 182.300, 144.000], ["M9", 182.300, 148.000], ["M9", 182.300, 152.000], ["M9", 182.300, 156.000],
    ["M9", 183.340, 144.000], ["M9", 183.340, 148.000], ["M9", 183.340, 152.000], ["M9", 183.340, 156.000],
    ["M9", 184.380, 144.000], ["M9", 184.380, 148.000], ["M9", 184.380, 152.000], ["M9", 184.380, 156.000],
    ["M9", 185.420, 144.000], ["M9", 185.420, 148.000], ["M9", 185.420, 152.000], ["M9", 185.420, 156.000],
    ["M9", 186.460, 144.000], ["M9", 186.460, 148.000], ["M9", 186.460, 152.000], ["M9", 186.460, 156.000],
    ["M9", 187.500, 144.000], ["M9", 187.500, 148.000], ["M9", 187.500, 152.000], ["M9", 187.500, 156.000],
    ["M9", 188.540, 144.000], ["M9", 188.540, 148.000], ["M9", 188.540, 152.000], ["M9", 188.540, 156.000],
    ["M9", 189.580, 144.000], ["M9", 189.580, 148.000], ["M9", 189.580, 152.000], ["M9", 189.580, 156.000],
    ["M9", 190.620, 144.000], ["M9", 190.620, 148.000], ["M9", 190.620, 152.000], ["M9", 190.620, 156.000],
    ["M9", 191.660, 144.000], ["M9", 191.660, 148.000], ["M9", 191.660, 152.000], ["M9", 191.660, 156.000],
    ["M9", 192.700, 144.000], ["M9", 192.700, 148.000], ["M9", 192.700, 152.000], ["M9", 192.700, 156.000],
    ["M9", 193.740, 144.000], ["M9", 193.740, 148.000], ["M9", 193.740, 152.000], ["M9", 193.740, 156.000],
    ["M9", 194.780, 144.000], ["M9", 194.780, 148.000], ["M9", 194.780, 152.000], ["M9", 194.780, 156.000],
    ["M9", 280.060, 144.000], ["M9", 280.060, 148.000], ["M9", 280.060, 152.000], ["M9", 280.060, 156.000],
    ["M9", 281.100, 144.000], ["M9", 281.100, 148.000], ["M9", 281.100, 152.000], ["M9", 281.100, 156.000],
    ["M9", 282.140, 144.000], ["M9", 282.140, 148.000], ["M9", 282.140, 152.000], ["M9", 282.140, 156.000],
    ["M9", 283.180, 144.000], ["M9", 283.180, 148.000], ["M9", 283.180, 152.000], ["M9", 283.180, 156.000],
    ["M9", 284.220, 144.000], ["M9", 284.220, 148.000], ["M9", 284.220, 152.000], ["M9", 284.220, 156.000],
    ["M9", 285.260, 144.000], ["M9", 285.260, 148.000], ["M9", 285.260, 152.000], ["M9", 285.260, 156.000],
    ["M9", 286.300, 144.000], ["M9", 286.300, 148.000], ["M9", 286.300, 152.000], ["M9", 286.300, 156.000],
    ["M9", 287.340, 144.000], ["M9", 287.340, 148.000], ["M9", 287.340, 152.000], ["M9", 287.340, 156.000],
    ["M9", 288.380, 144.000], ["M9", 288.380, 148.000], ["M9", 288.380, 152.000], ["M9", 288.380, 156.000],
    ["M9", 289.420, 144.000], ["M9", 289.420, 148.000], ["M9", 289.420, 152.000], ["M9", 289.420, 156.000],
    ["M9", 290.460, 144.000], ["M9", 290.460, 148.000], ["M9", 290.460, 152.000], ["M9", 290.460, 156.000],
    ["M9", 291.500, 144.000], ["M9", 291.500, 148.000], ["M9", 291.500, 152.000], ["M9", 291.500, 156.000],
    ["M9", 292.540, 144.000], ["M9", 292.540, 148.000], ["M9", 292.540, 152.000], ["M9", 292.540, 156.000],
    ["M9", 293.580, 144.000], ["M9", 293.580, 148.000], ["M9", 293.580, 152.000], ["M9", 293.580, 156.000],
    ["M9", 294.620, 144.000], ["M9", 294.620, 148.000], ["M9", 294.620, 152.000], ["M9", 294.620, 156.000],
]


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between two branches of the clock tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_tap.bist_start_toggle"]
reason = "self-test done into tck and the start toggle into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset: it sets the three stages of the reset synchronizer at once, whose last stage is every register's synchronous reset, so assertion reaches the registers without a clock and release comes through three stages; registers taken mid-assertion are reset again in the next cycle"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_bist.u_start_detect.u_trst_sync.stage1"]
modes = ["func", "bist"]
reason = "a TAP reset aborts self-test through its own two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_bist.result"]
to = ["u_tap.data_shift"]
gated_by = ["u_tap.u_done_sync"]
reason = "the fail flags change only in the cycle in which done is set, and rst_n or a start clears done alone; BIST_STATUS captures them only when the synchronized done is 1, two tck edges after their last change, and a start clears done long before the instruction scan from BIST_CONTROL to BIST_STATUS, at least nine tck periods, ends; in scan shift and capture trst_n holds the TAP in Test-Logic-Reset, so it captures nothing"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_start_toggle", "u_tap.instruction", "u_tap.tdo", "u_tap.u_state_machine.state"]
modes = ["func", "bist"]
reason = "IEEE 1149.1 TAP reset, asynchronous to tck; the test program releases it with tms high, so the state machine stays in Test-Logic-Reset"
