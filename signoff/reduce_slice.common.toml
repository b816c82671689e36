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
# Bumps of the two rails alternate on a 50 um grid with a VDD bump on the slice's origin, the
# position that doc/integration.rst sets for the chip. Each 16 um pad feeds the M9 straps of its
# rail that run under it on the die, at four points 4 um apart along each strap. The points are
# written by scripts/bump_sources.py --origin 0 0 from the top's final DEF.
sources.VDD = [
    ["M9", 1.860, 2.000], ["M9", 1.860, 6.000], ["M9", 2.900, 2.000], ["M9", 2.900, 6.000],
    ["M9", 3.940, 2.000], ["M9", 3.940, 6.000], ["M9", 4.980, 2.000], ["M9", 4.980, 6.000],
    ["M9", 6.020, 2.000], ["M9", 6.020, 6.000], ["M9", 7.060, 2.000], ["M9", 7.060, 6.000],
    ["M9", 92.340, 2.000], ["M9", 92.340, 6.000], ["M9", 93.380, 2.000], ["M9", 93.380, 6.000],
    ["M9", 94.420, 2.000], ["M9", 94.420, 6.000], ["M9", 95.460, 2.000], ["M9", 95.460, 6.000],
    ["M9", 96.500, 2.000], ["M9", 96.500, 6.000], ["M9", 97.540, 2.000], ["M9", 97.540, 6.000],
    ["M9", 98.580, 2.000], ["M9", 98.580, 6.000], ["M9", 99.620, 2.000], ["M9", 99.620, 6.000],
    ["M9", 100.660, 2.000], ["M9", 100.660, 6.000], ["M9", 101.700, 2.000], ["M9", 101.700, 6.000],
    ["M9", 102.740, 2.000], ["M9", 102.740, 6.000], ["M9", 103.780, 2.000], ["M9", 103.780, 6.000],
    ["M9", 104.820, 2.000], ["M9", 104.820, 6.000], ["M9", 105.860, 2.000], ["M9", 105.860, 6.000],
    ["M9", 106.900, 2.000], ["M9", 106.900, 6.000], ["M9", 193.220, 2.000], ["M9", 193.220, 6.000],
    ["M9", 194.260, 2.000], ["M9", 194.260, 6.000], ["M9", 195.300, 2.000], ["M9", 195.300, 6.000],
    ["M9", 196.340, 2.000], ["M9", 196.340, 6.000], ["M9", 197.380, 2.000], ["M9", 197.380, 6.000],
    ["M9", 198.420, 2.000], ["M9", 198.420, 6.000], ["M9", 199.460, 2.000], ["M9", 199.460, 6.000],
    ["M9", 200.500, 2.000], ["M9", 200.500, 6.000], ["M9", 201.540, 2.000], ["M9", 201.540, 6.000],
    ["M9", 202.580, 2.000], ["M9", 202.580, 6.000], ["M9", 203.620, 2.000], ["M9", 203.620, 6.000],
    ["M9", 204.660, 2.000], ["M9", 204.660, 6.000], ["M9", 205.700, 2.000], ["M9", 205.700, 6.000],
    ["M9", 206.740, 2.000], ["M9", 206.740, 6.000], ["M9", 293.060, 2.000], ["M9", 293.060, 6.000],
    ["M9", 294.100, 2.000], ["M9", 294.100, 6.000], ["M9", 295.140, 2.000], ["M9", 295.140, 6.000],
    ["M9", 296.180, 2.000], ["M9", 296.180, 6.000], ["M9", 297.220, 2.000], ["M9", 297.220, 6.000],
    ["M9", 298.260, 2.000], ["M9", 298.260, 6.000], ["M9", 299.300, 2.000], ["M9", 299.300, 6.000],
    ["M9", 300.340, 2.000], ["M9", 300.340, 6.000], ["M9", 301.380, 2.000], ["M9", 301.380, 6.000],
    ["M9", 302.420, 2.000], ["M9", 302.420, 6.000], ["M9", 303.460, 2.000], ["M9", 303.460, 6.000],
    ["M9", 304.500, 2.000], ["M9", 304.500, 6.000], ["M9", 305.540, 2.000], ["M9", 305.540, 6.000],
    ["M9", 306.580, 2.000], ["M9", 306.580, 6.000], ["M9", 307.620, 2.000], ["M9", 307.620, 6.000],
    ["M9", 42.420, 44.000], ["M9", 42.420, 48.000], ["M9", 42.420, 52.000], ["M9", 42.420, 56.000],
    ["M9", 43.460, 44.000], ["M9", 43.460, 48.000], ["M9", 43.460, 52.000], ["M9", 43.460, 56.000],
    ["M9", 44.500, 44.000], ["M9", 44.500, 48.000], ["M9", 44.500, 52.000], ["M9", 44.500, 56.000],
    ["M9", 45.540, 44.000], ["M9", 45.540, 48.000], ["M9", 45.540, 52.000], ["M9", 45.540, 56.000],
    ["M9", 46.580, 44.000], ["M9", 46.580, 48.000], ["M9", 46.580, 52.000], ["M9", 46.580, 56.000],
    ["M9", 47.620, 44.000], ["M9", 47.620, 48.000], ["M9", 47.620, 52.000], ["M9", 47.620, 56.000],
    ["M9", 48.660, 44.000], ["M9", 48.660, 48.000], ["M9", 48.660, 52.000], ["M9", 48.660, 56.000],
    ["M9", 49.700, 44.000], ["M9", 49.700, 48.000], ["M9", 49.700, 52.000], ["M9", 49.700, 56.000],
    ["M9", 50.740, 44.000], ["M9", 50.740, 48.000], ["M9", 50.740, 52.000], ["M9", 50.740, 56.000],
    ["M9", 51.780, 44.000], ["M9", 51.780, 48.000], ["M9", 51.780, 52.000], ["M9", 51.780, 56.000],
    ["M9", 52.820, 44.000], ["M9", 52.820, 48.000], ["M9", 52.820, 52.000], ["M9", 52.820, 56.000],
    ["M9", 53.860, 44.000], ["M9", 53.860, 48.000], ["M9", 53.860, 52.000], ["M9", 53.860, 56.000],
    ["M9", 54.900, 44.000], ["M9", 54.900, 48.000], ["M9", 54.900, 52.000], ["M9", 54.900, 56.000],
    ["M9", 55.940, 44.000], ["M9", 55.940, 48.000], ["M9", 55.940, 52.000], ["M9", 55.940, 56.000],
    ["M9", 56.980, 44.000], ["M9", 56.980, 48.000], ["M9", 56.980, 52.000], ["M9", 56.980, 56.000],
    ["M9", 142.260, 44.000], ["M9", 142.260, 48.000], ["M9", 142.260, 52.000], ["M9", 142.260, 56.000],
    ["M9", 143.300, 44.000], ["M9", 143.300, 48.000], ["M9", 143.300, 52.000], ["M9", 143.300, 56.000],
    ["M9", 144.340, 44.000], ["M9", 144.340, 48.000], ["M9", 144.340, 52.000], ["M9", 144.340, 56.000],
    ["M9", 145.380, 44.000], ["M9", 145.380, 48.000], ["M9", 145.380, 52.000], ["M9", 145.380, 56.000],
    ["M9", 146.420, 44.000], ["M9", 146.420, 48.000], ["M9", 146.420, 52.000], ["M9", 146.420, 56.000],
    ["M9", 147.460, 44.000], ["M9", 147.460, 48.000], ["M9", 147.460, 52.000], ["M9", 147.460, 56.000],
    ["M9", 148.500, 44.000], ["M9", 148.500, 48.000], ["M9", 148.500, 52.000], ["M9", 148.500, 56.000],
    ["M9", 149.540, 44.000], ["M9", 149.540, 48.000], ["M9", 149.540, 52.000], ["M9", 149.540, 56.000],
    ["M9", 150.580, 44.000], ["M9", 150.580, 48.000], ["M9", 150.580, 52.000], ["M9", 150.580, 56.000],
    ["M9", 151.620, 44.000], ["M9", 151.620, 48.000], ["M9", 151.620, 52.000], ["M9", 151.620, 56.000],
    ["M9", 152.660, 44.000], ["M9", 152.660, 48.000], ["M9", 152.660, 52.000], ["M9", 152.660, 56.000],
    ["M9", 153.700, 44.000], ["M9", 153.700, 48.000], ["M9", 153.700, 52.000], ["M9", 153.700, 56.000],
    ["M9", 154.740, 44.000], ["M9", 154.740, 48.000], ["M9", 154.740, 52.000], ["M9", 154.740, 56.000],
    ["M9", 155.780, 44.000], ["M9", 155.780, 48.000], ["M9", 155.780, 52.000], ["M9", 155.780, 56.000],
    ["M9", 156.820, 44.000], ["M9", 156.820, 48.000], ["M9", 156.820, 52.000], ["M9", 156.820, 56.000],
    ["M9", 243.140, 44.000], ["M9", 243.140, 48.000], ["M9", 243.140, 52.000], ["M9", 243.140, 56.000],
    ["M9", 244.180, 44.000], ["M9", 244.180, 48.000], ["M9", 244.180, 52.000], ["M9", 244.180, 56.000],
    ["M9", 245.220, 44.000], ["M9", 245.220, 48.000], ["M9", 245.220, 52.000], ["M9", 245.220, 56.000],
    ["M9", 246.260, 44.000], ["M9", 246.260, 48.000], ["M9", 246.260, 52.000], ["M9", 246.260, 56.000],
    ["M9", 247.300, 44.000], ["M9", 247.300, 48.000], ["M9", 247.300, 52.000], ["M9", 247.300, 56.000],
    ["M9", 248.340, 44.000], ["M9", 248.340, 48.000], ["M9", 248.340, 52.000], ["M9", 248.340, 56.000],
    ["M9", 249.380, 44.000], ["M9", 249.380, 48.000], ["M9", 249.380, 52.000], ["M9", 249.380, 56.000],
    ["M9", 250.420, 44.000], ["M9", 250.420, 48.000], ["M9", 250.420, 52.000], ["M9", 250.420, 56.000],
    ["M9", 251.460, 44.000], ["M9", 251.460, 48.000], ["M9", 251.460, 52.000], ["M9", 251.460, 56.000],
    ["M9", 252.500, 44.000], ["M9", 252.500, 48.000], ["M9", 252.500, 52.000], ["M9", 252.500, 56.000],
    ["M9", 253.540, 44.000], ["M9", 253.540, 48.000], ["M9", 253.540, 52.000], ["M9", 253.540, 56.000],
    ["M9", 254.580, 44.000], ["M9", 254.580, 48.000], ["M9", 254.580, 52.000], ["M9", 254.580, 56.000],
    ["M9", 255.620, 44.000], ["M9", 255.620, 48.000], ["M9", 255.620, 52.000], ["M9", 255.620, 56.000],
    ["M9", 256.660, 44.000], ["M9", 256.660, 48.000], ["M9", 256.660, 52.000], ["M9", 256.660, 56.000],
    ["M9", 257.700, 44.000], ["M9", 257.700, 48.000], ["M9", 257.700, 52.000], ["M9", 257.700, 56.000],
    ["M9", 342.980, 44.000], ["M9", 342.980, 48.000], ["M9", 342.980, 52.000], ["M9", 342.980, 56.000],
    ["M9", 344.020, 44.000], ["M9", 344.020, 48.000], ["M9", 344.020, 52.000], ["M9", 344.020, 56.000],
    ["M9", 345.060, 44.000], ["M9", 345.060, 48.000], ["M9", 345.060, 52.000], ["M9", 345.060, 56.000],
    ["M9", 346.100, 44.000], ["M9", 346.100, 48.000], ["M9", 346.100, 52.000], ["M9", 346.100, 56.000],
    ["M9", 347.140, 44.000], ["M9", 347.140, 48.000], ["M9", 347.140, 52.000], ["M9", 347.140, 56.000],
    ["M9", 348.180, 44.000], ["M9", 348.180, 48.000], ["M9", 348.180, 52.000], ["M9", 348.180, 56.000],
    ["M9", 349.220, 44.000], ["M9", 349.220, 48.000], ["M9", 349.220, 52.000], ["M9", 349.220, 56.000],
    ["M9", 350.260, 44.000], ["M9", 350.260, 48.000], ["M9", 350.260, 52.000], ["M9", 350.260, 56.000],
    ["M9", 351.300, 44.000], ["M9", 351.300, 48.000], ["M9", 351.300, 52.000], ["M9", 351.300, 56.000],
    ["M9", 352.340, 44.000], ["M9", 352.340, 48.000], ["M9", 352.340, 52.000], ["M9", 352.340, 56.000],
    ["M9", 353.380, 44.000], ["M9", 353.380, 48.000], ["M9", 353.380, 52.000], ["M9", 353.380, 56.000],
    ["M9", 354.420, 44.000], ["M9", 354.420, 48.000], ["M9", 354.420, 52.000], ["M9", 354.420, 56.000],
    ["M9", 355.460, 44.000], ["M9", 355.460, 48.000], ["M9", 355.460, 52.000], ["M9", 355.460, 56.000],
    ["M9", 356.500, 44.000], ["M9", 356.500, 48.000], ["M9", 356.500, 52.000], ["M9", 356.500, 56.000],
    ["M9", 357.540, 44.000], ["M9", 357.540, 48.000], ["M9", 357.540, 52.000], ["M9", 357.540, 56.000],
    ["M9", 1.860, 94.000], ["M9", 1.860, 98.000], ["M9", 1.860, 102.000], ["M9", 1.860, 106.000],
    ["M9", 2.900, 94.000], ["M9", 2.900, 98.000], ["M9", 2.900, 102.000], ["M9", 2.900, 106.000],
    ["M9", 3.940, 94.000], ["M9", 3.940, 98.000], ["M9", 3.940, 102.000], ["M9", 3.940, 106.000],
    ["M9", 4.980, 94.000], ["M9", 4.980, 98.000], ["M9", 4.980, 102.000], ["M9", 4.980, 106.000],
    ["M9", 6.020, 94.000], ["M9", 6.020, 98.000], ["M9", 6.020, 102.000], ["M9", 6.020, 106.000],
    ["M9", 7.060, 94.000], ["M9", 7.060, 98.000], ["M9", 7.060, 102.000], ["M9", 7.060, 106.000],
    ["M9", 92.340, 94.000], ["M9", 92.340, 98.000], ["M9", 92.340, 102.000], ["M9", 92.340, 106.000],
    ["M9", 93.380, 94.000], ["M9", 93.380, 98.000], ["M9", 93.380, 102.000], ["M9", 93.380, 106.000],
    ["M9", 94.420, 94.000], ["M9", 94.420, 98.000], ["M9", 94.420, 102.000], ["M9", 94.420, 106.000],
    ["M9", 95.460, 94.000], ["M9", 95.460, 98.000], ["M9", 95.460, 102.000], ["M9", 95.460, 106.000],
    ["M9", 96.500, 94.000], ["M9", 96.500, 98.000], ["M9", 96.500, 102.000], ["M9", 96.500, 106.000],
    ["M9", 97.540, 94.000], ["M9", 97.540, 98.000], ["M9", 97.540, 102.000], ["M9", 97.540, 106.000],
    ["M9", 98.580, 94.000], ["M9", 98.580, 98.000], ["M9", 98.580, 102.000], ["M9", 98.580, 106.000],
    ["M9", 99.620, 94.000], ["M9", 99.620, 98.000], ["M9", 99.620, 102.000], ["M9", 99.620, 106.000],
    ["M9", 100.660, 94.000], ["M9", 100.660, 98.000], ["M9", 100.660, 102.000], ["M9", 100.660, 106.000],
    ["M9", 101.700, 94.000], ["M9", 101.700, 98.000], ["M9", 101.700, 102.000], ["M9", 101.700, 106.000],
    ["M9", 102.740, 94.000], ["M9", 102.740, 98.000], ["M9", 102.740, 102.000], ["M9", 102.740, 106.000],
    ["M9", 103.780, 94.000], ["M9", 103.780, 98.000], ["M9", 103.780, 102.000], ["M9", 103.780, 106.000],
    ["M9", 104.820, 94.000], ["M9", 104.820, 98.000], ["M9", 104.820, 102.000], ["M9", 104.820, 106.000],
    ["M9", 105.860, 94.000], ["M9", 105.860, 98.000], ["M9", 105.860, 102.000], ["M9", 105.860, 106.000],
    ["M9", 106.900, 94.000], ["M9", 106.900, 98.000], ["M9", 106.900, 102.000], ["M9", 106.900, 106.000],
    ["M9", 193.220, 94.000], ["M9", 193.220, 98.000], ["M9", 193.220, 102.000], ["M9", 193.220, 106.000],
    ["M9", 194.260, 94.000], ["M9", 194.260, 98.000], ["M9", 194.260, 102.000], ["M9", 194.260, 106.000],
    ["M9", 195.300, 94.000], ["M9", 195.300, 98.000], ["M9", 195.300, 102.000], ["M9", 195.300, 106.000],
    ["M9", 196.340, 94.000], ["M9", 196.340, 98.000], ["M9", 196.340, 102.000], ["M9", 196.340, 106.000],
    ["M9", 197.380, 94.000], ["M9", 197.380, 98.000], ["M9", 197.380, 102.000], ["M9", 197.380, 106.000],
    ["M9", 198.420, 94.000], ["M9", 198.420, 98.000], ["M9", 198.420, 102.000], ["M9", 198.420, 106.000],
    ["M9", 199.460, 94.000], ["M9", 199.460, 98.000], ["M9", 199.460, 102.000], ["M9", 199.460, 106.000],
    ["M9", 200.500, 94.000], ["M9", 200.500, 98.000], ["M9", 200.500, 102.000], ["M9", 200.500, 106.000],
    ["M9", 201.540, 94.000], ["M9", 201.540, 98.000], ["M9", 201.540, 102.000], ["M9", 201.540, 106.000],
    ["M9", 202.580, 94.000], ["M9", 202.580, 98.000], ["M9", 202.580, 102.000], ["M9", 202.580, 106.000],
    ["M9", 203.620, 94.000], ["M9", 203.620, 98.000], ["M9", 203.620, 102.000], ["M9", 203.620, 106.000],
    ["M9", 204.660, 94.000], ["M9", 204.660, 98.000], ["M9", 204.660, 102.000], ["M9", 204.660, 106.000],
    ["M9", 205.700, 94.000], ["M9", 205.700, 98.000], ["M9", 205.700, 102.000], ["M9", 205.700, 106.000],
    ["M9", 206.740, 94.000], ["M9", 206.740, 98.000], ["M9", 206.740, 102.000], ["M9", 206.740, 106.000],
    ["M9", 293.060, 94.000], ["M9", 293.060, 98.000], ["M9", 293.060, 102.000], ["M9", 293.060, 106.000],
    ["M9", 294.100, 94.000], ["M9", 294.100, 98.000], ["M9", 294.100, 102.000], ["M9", 294.100, 106.000],
    ["M9", 295.140, 94.000], ["M9", 295.140, 98.000], ["M9", 295.140, 102.000], ["M9", 295.140, 106.000],
    ["M9", 296.180, 94.000], ["M9", 296.180, 98.000], ["M9", 296.180, 102.000], ["M9", 296.180, 106.000],
    ["M9", 297.220, 94.000], ["M9", 297.220, 98.000], ["M9", 297.220, 102.000], ["M9", 297.220, 106.000],
    ["M9", 298.260, 94.000], ["M9", 298.260, 98.000], ["M9", 298.260, 102.000], ["M9", 298.260, 106.000],
    ["M9", 299.300, 94.000], ["M9", 299.300, 98.000], ["M9", 299.300, 102.000], ["M9", 299.300, 106.000],
    ["M9", 300.340, 94.000], ["M9", 300.340, 98.000], ["M9", 300.340, 102.000], ["M9", 300.340, 106.000],
    ["M9", 301.380, 94.000], ["M9", 301.380, 98.000], ["M9", 301.380, 102.000], ["M9", 301.380, 106.000],
    ["M9", 302.420, 94.000], ["M9", 302.420, 98.000], ["M9", 302.420, 102.000], ["M9", 302.420, 106.000],
    ["M9", 303.460, 94.000], ["M9", 303.460, 98.000], ["M9", 303.460, 102.000], ["M9", 303.460, 106.000],
    ["M9", 304.500, 94.000], ["M9", 304.500, 98.000], ["M9", 304.500, 102.000], ["M9", 304.500, 106.000],
    ["M9", 305.540, 94.000], ["M9", 305.540, 98.000], ["M9", 305.540, 102.000], ["M9", 305.540, 106.000],
    ["M9", 306.580, 94.000], ["M9", 306.580, 98.000], ["M9", 306.580, 102.000], ["M9", 306.580, 106.000],
    ["M9", 307.620, 94.000], ["M9", 307.620, 98.000], ["M9", 307.620, 102.000], ["M9", 307.620, 106.000],
    ["M9", 42.420, 144.000], ["M9", 42.420, 148.000], ["M9", 42.420, 152.000], ["M9", 42.420, 156.000],
    ["M9", 43.460, 144.000], ["M9", 43.460, 148.000], ["M9", 43.460, 152.000], ["M9", 43.460, 156.000],
    ["M9", 44.500, 144.000], ["M9", 44.500, 148.000], ["M9", 44.500, 152.000], ["M9", 44.500, 156.000],
    ["M9", 45.540, 144.000], ["M9", 45.540, 148.000], ["M9", 45.540, 152.000], ["M9", 45.540, 156.000],
    ["M9", 46.580, 144.000], ["M9", 46.580, 148.000], ["M9", 46.580, 152.000], ["M9", 46.580, 156.000],
    ["M9", 47.620, 144.000], ["M9", 47.620, 148.000], ["M9", 47.620, 152.000], ["M9", 47.620, 156.000],
    ["M9", 48.660, 144.000], ["M9", 48.660, 148.000], ["M9", 48.660, 152.000], ["M9", 48.660, 156.000],
    ["M9", 49.700, 144.000], ["M9", 49.700, 148.000], ["M9", 49.700, 152.000], ["M9", 49.700, 156.000],
    ["M9", 50.740, 144.000], ["M9", 50.740, 148.000], ["M9", 50.740, 152.000], ["M9", 50.740, 156.000],
    ["M9", 51.780, 144.000], ["M9", 51.780, 148.000], ["M9", 51.780, 152.000], ["M9", 51.780, 156.000],
    ["M9", 52.820, 144.000], ["M9", 52.820, 148.000], ["M9", 52.820, 152.000], ["M9", 52.820, 156.000],
    ["M9", 53.860, 144.000], ["M9", 53.860, 148.000], ["M9", 53.860, 152.000], ["M9", 53.860, 156.000],
    ["M9", 54.900, 144.000], ["M9", 54.900, 148.000], ["M9", 54.900, 152.000], ["M9", 54.900, 156.000],
    ["M9", 55.940, 144.000], ["M9", 55.940, 148.000], ["M9", 55.940, 152.000], ["M9", 55.940, 156.000],
    ["M9", 56.980, 144.000], ["M9", 56.980, 148.000], ["M9", 56.980, 152.000], ["M9", 56.980, 156.000],
    ["M9", 142.260, 144.000], ["M9", 142.260, 148.000], ["M9", 142.260, 152.000], ["M9", 142.260, 156.000],
    ["M9", 143.300, 144.000], ["M9", 143.300, 148.000], ["M9", 143.300, 152.000], ["M9", 143.300, 156.000],
    ["M9", 144.340, 144.000], ["M9", 144.340, 148.000], ["M9", 144.340, 152.000], ["M9", 144.340, 156.000],
    ["M9", 145.380, 144.000], ["M9", 145.380, 148.000], ["M9", 145.380, 152.000], ["M9", 145.380, 156.000],
    ["M9", 146.420, 144.000], ["M9", 146.420, 148.000], ["M9", 146.420, 152.000], ["M9", 146.420, 156.000],
    ["M9", 147.460, 144.000], ["M9", 147.460, 148.000], ["M9", 147.460, 152.000], ["M9", 147.460, 156.000],
    ["M9", 148.500, 144.000], ["M9", 148.500, 148.000], ["M9", 148.500, 152.000], ["M9", 148.500, 156.000],
    ["M9", 149.540, 144.000], ["M9", 149.540, 148.000], ["M9", 149.540, 152.000], ["M9", 149.540, 156.000],
    ["M9", 150.580, 144.000], ["M9", 150.580, 148.000], ["M9", 150.580, 152.000], ["M9", 150.580, 156.000],
    ["M9", 151.620, 144.000], ["M9", 151.620, 148.000], ["M9", 151.620, 152.000], ["M9", 151.620, 156.000],
    ["M9", 152.660, 144.000], ["M9", 152.660, 148.000], ["M9", 152.660, 152.000], ["M9", 152.660, 156.000],
    ["M9", 153.700, 144.000], ["M9", 153.700, 148.000], ["M9", 153.700, 152.000], ["M9", 153.700, 156.000],
    ["M9", 154.740, 144.000], ["M9", 154.740, 148.000], ["M9", 154.740, 152.000], ["M9", 154.740, 156.000],
    ["M9", 155.780, 144.000], ["M9", 155.780, 148.000], ["M9", 155.780, 152.000], ["M9", 155.780, 156.000],
    ["M9", 156.820, 144.000], ["M9", 156.820, 148.000], ["M9", 156.820, 152.000], ["M9", 156.820, 156.000],
    ["M9", 243.140, 144.000], ["M9", 243.140, 148.000], ["M9", 243.140, 152.000], ["M9", 243.140, 156.000],
    ["M9", 244.180, 144.000], ["M9", 244.180, 148.000], ["M9", 244.180, 152.000], ["M9", 244.180, 156.000],
    ["M9", 245.220, 144.000], ["M9", 245.220, 148.000], ["M9", 245.220, 152.000], ["M9", 245.220, 156.000],
    ["M9", 246.260, 144.000], ["M9", 246.260, 148.000], ["M9", 246.260, 152.000], ["M9", 246.260, 156.000],
    ["M9", 247.300, 144.000], ["M9", 247.300, 148.000], ["M9", 247.300, 152.000], ["M9", 247.300, 156.000],
    ["M9", 248.340, 144.000], ["M9", 248.340, 148.000], ["M9", 248.340, 152.000], ["M9", 248.340, 156.000],
    ["M9", 249.380, 144.000], ["M9", 249.380, 148.000], ["M9", 249.380, 152.000], ["M9", 249.380, 156.000],
    ["M9", 250.420, 144.000], ["M9", 250.420, 148.000], ["M9", 250.420, 152.000], ["M9", 250.420, 156.000],
    ["M9", 251.460, 144.000], ["M9", 251.460, 148.000], ["M9", 251.460, 152.000], ["M9", 251.460, 156.000],
    ["M9", 252.500, 144.000], ["M9", 252.500, 148.000], ["M9", 252.500, 152.000], ["M9", 252.500, 156.000],
    ["M9", 253.540, 144.000], ["M9", 253.540, 148.000], ["M9", 253.540, 152.000], ["M9", 253.540, 156.000],
    ["M9", 254.580, 144.000], ["M9", 254.580, 148.000], ["M9", 254.580, 152.000], ["M9", 254.580, 156.000],
    ["M9", 255.620, 144.000], ["M9", 255.620, 148.000], ["M9", 255.620, 152.000], ["M9", 255.620, 156.000],
    ["M9", 256.660, 144.000], ["M9", 256.660, 148.000], ["M9", 256.660, 152.000], ["M9", 256.660, 156.000],
    ["M9", 257.700, 144.000], ["M9", 257.700, 148.000], ["M9", 257.700, 152.000], ["M9", 257.700, 156.000],
    ["M9", 342.980, 144.000], ["M9", 342.980, 148.000], ["M9", 342.980, 152.000], ["M9", 342.980, 156.000],
    ["M9", 344.020, 144.000], ["M9", 344.020, 148.000], ["M9", 344.020, 152.000], ["M9", 344.020, 156.000],
    ["M9", 345.060, 144.000], ["M9", 345.060, 148.000], ["M9", 345.060, 152.000], ["M9", 345.060, 156.000],
    ["M9", 346.100, 144.000], ["M9", 346.100, 148.000], ["M9", 346.100, 152.000], ["M9", 346.100, 156.000],
    ["M9", 347.140, 144.000], ["M9", 347.140, 148.000], ["M9", 347.140, 152.000], ["M9", 347.140, 156.000],
    ["M9", 348.180, 144.000], ["M9", 348.180, 148.000], ["M9", 348.180, 152.000], ["M9", 348.180, 156.000],
    ["M9", 349.220, 144.000], ["M9", 349.220, 148.000], ["M9", 349.220, 152.000], ["M9", 349.220, 156.000],
    ["M9", 350.260, 144.000], ["M9", 350.260, 148.000], ["M9", 350.260, 152.000], ["M9", 350.260, 156.000],
    ["M9", 351.300, 144.000], ["M9", 351.300, 148.000], ["M9", 351.300, 152.000], ["M9", 351.300, 156.000],
    ["M9", 352.340, 144.000], ["M9", 352.340, 148.000], ["M9", 352.340, 152.000], ["M9", 352.340, 156.000],
    ["M9", 353.380, 144.000], ["M9", 353.380, 148.000], ["M9", 353.380, 152.000], ["M9", 353.380, 156.000],
    ["M9", 354.420, 144.000], ["M9", 354.420, 148.000], ["M9", 354.420, 152.000], ["M9", 354.420, 156.000],
    ["M9", 355.460, 144.000], ["M9", 355.460, 148.000], ["M9", 355.460, 152.000], ["M9", 355.460, 156.000],
    ["M9", 356.500, 144.000], ["M9", 356.500, 148.000], ["M9", 356.500, 152.000], ["M9", 356.500, 156.000],
    ["M9", 357.540, 144.000], ["M9", 357.540, 148.000], ["M9", 357.540, 152.000], ["M9", 357.540, 156.000],
]
sources.VSS = [
    ["M9", 42.940, 2.000], ["M9", 42.940, 6.000], ["M9", 43.980, 2.000], ["M9", 43.980, 6.000],
    ["M9", 45.020, 2.000], ["M9", 45.020, 6.000], ["M9", 46.060, 2.000], ["M9", 46.060, 6.000],
    ["M9", 47.100, 2.000], ["M9", 47.100, 6.000], ["M9", 48.140, 2.000], ["M9", 48.140, 6.000],
    ["M9", 49.180, 2.000], ["M9", 49.180, 6.000], ["M9", 50.220, 2.000], ["M9", 50.220, 6.000],
    ["M9", 51.260, 2.000], ["M9", 51.260, 6.000], ["M9", 52.300, 2.000], ["M9", 52.300, 6.000],
    ["M9", 53.340, 2.000], ["M9", 53.340, 6.000], ["M9", 54.380, 2.000], ["M9", 54.380, 6.000],
    ["M9", 55.420, 2.000], ["M9", 55.420, 6.000], ["M9", 56.460, 2.000], ["M9", 56.460, 6.000],
    ["M9", 57.500, 2.000], ["M9", 57.500, 6.000], ["M9", 142.780, 2.000], ["M9", 142.780, 6.000],
    ["M9", 143.820, 2.000], ["M9", 143.820, 6.000], ["M9", 144.860, 2.000], ["M9", 144.860, 6.000],
    ["M9", 145.900, 2.000], ["M9", 145.900, 6.000], ["M9", 146.940, 2.000], ["M9", 146.940, 6.000],
    ["M9", 147.980, 2.000], ["M9", 147.980, 6.000], ["M9", 149.020, 2.000], ["M9", 149.020, 6.000],
    ["M9", 150.060, 2.000], ["M9", 150.060, 6.000], ["M9", 151.100, 2.000], ["M9", 151.100, 6.000],
    ["M9", 152.140, 2.000], ["M9", 152.140, 6.000], ["M9", 153.180, 2.000], ["M9", 153.180, 6.000],
    ["M9", 154.220, 2.000], ["M9", 154.220, 6.000], ["M9", 155.260, 2.000], ["M9", 155.260, 6.000],
    ["M9", 156.300, 2.000], ["M9", 156.300, 6.000], ["M9", 157.340, 2.000], ["M9", 157.340, 6.000],
    ["M9", 242.620, 2.000], ["M9", 242.620, 6.000], ["M9", 243.660, 2.000], ["M9", 243.660, 6.000],
    ["M9", 244.700, 2.000], ["M9", 244.700, 6.000], ["M9", 245.740, 2.000], ["M9", 245.740, 6.000],
    ["M9", 246.780, 2.000], ["M9", 246.780, 6.000], ["M9", 247.820, 2.000], ["M9", 247.820, 6.000],
    ["M9", 248.860, 2.000], ["M9", 248.860, 6.000], ["M9", 249.900, 2.000], ["M9", 249.900, 6.000],
    ["M9", 250.940, 2.000], ["M9", 250.940, 6.000], ["M9", 251.980, 2.000], ["M9", 251.980, 6.000],
    ["M9", 253.020, 2.000], ["M9", 253.020, 6.000], ["M9", 254.060, 2.000], ["M9", 254.060, 6.000],
    ["M9", 255.100, 2.000], ["M9", 255.100, 6.000], ["M9", 256.140, 2.000], ["M9", 256.140, 6.000],
    ["M9", 257.180, 2.000], ["M9", 257.180, 6.000], ["M9", 342.460, 2.000], ["M9", 342.460, 6.000],
    ["M9", 343.500, 2.000], ["M9", 343.500, 6.000], ["M9", 344.540, 2.000], ["M9", 344.540, 6.000],
    ["M9", 345.580, 2.000], ["M9", 345.580, 6.000], ["M9", 346.620, 2.000], ["M9", 346.620, 6.000],
    ["M9", 347.660, 2.000], ["M9", 347.660, 6.000], ["M9", 348.700, 2.000], ["M9", 348.700, 6.000],
    ["M9", 349.740, 2.000], ["M9", 349.740, 6.000], ["M9", 350.780, 2.000], ["M9", 350.780, 6.000],
    ["M9", 351.820, 2.000], ["M9", 351.820, 6.000], ["M9", 352.860, 2.000], ["M9", 352.860, 6.000],
    ["M9", 353.900, 2.000], ["M9", 353.900, 6.000], ["M9", 354.940, 2.000], ["M9", 354.940, 6.000],
    ["M9", 355.980, 2.000], ["M9", 355.980, 6.000], ["M9", 357.020, 2.000], ["M9", 357.020, 6.000],
    ["M9", 1.340, 44.000], ["M9", 1.340, 48.000], ["M9", 1.340, 52.000], ["M9", 1.340, 56.000],
    ["M9", 2.380, 44.000], ["M9", 2.380, 48.000], ["M9", 2.380, 52.000], ["M9", 2.380, 56.000],
    ["M9", 3.420, 44.000], ["M9", 3.420, 48.000], ["M9", 3.420, 52.000], ["M9", 3.420, 56.000],
    ["M9", 4.460, 44.000], ["M9", 4.460, 48.000], ["M9", 4.460, 52.000], ["M9", 4.460, 56.000],
    ["M9", 5.500, 44.000], ["M9", 5.500, 48.000], ["M9", 5.500, 52.000], ["M9", 5.500, 56.000],
    ["M9", 6.540, 44.000], ["M9", 6.540, 48.000], ["M9", 6.540, 52.000], ["M9", 6.540, 56.000],
    ["M9", 7.580, 44.000], ["M9", 7.580, 48.000], ["M9", 7.580, 52.000], ["M9", 7.580, 56.000],
    ["M9", 92.860, 44.000], ["M9", 92.860, 48.000], ["M9", 92.860, 52.000], ["M9", 92.860, 56.000],
    ["M9", 93.900, 44.000], ["M9", 93.900, 48.000], ["M9", 93.900, 52.000], ["M9", 93.900, 56.000],
    ["M9", 94.940, 44.000], ["M9", 94.940, 48.000], ["M9", 94.940, 52.000], ["M9", 94.940, 56.000],
    ["M9", 95.980, 44.000], ["M9", 95.980, 48.000], ["M9", 95.980, 52.000], ["M9", 95.980, 56.000],
    ["M9", 97.020, 44.000], ["M9", 97.020, 48.000], ["M9", 97.020, 52.000], ["M9", 97.020, 56.000],
    ["M9", 98.060, 44.000], ["M9", 98.060, 48.000], ["M9", 98.060, 52.000], ["M9", 98.060, 56.000],
    ["M9", 99.100, 44.000], ["M9", 99.100, 48.000], ["M9", 99.100, 52.000], ["M9", 99.100, 56.000],
    ["M9", 100.140, 44.000], ["M9", 100.140, 48.000], ["M9", 100.140, 52.000], ["M9", 100.140, 56.000],
    ["M9", 101.180, 44.000], ["M9", 101.180, 48.000], ["M9", 101.180, 52.000], ["M9", 101.180, 56.000],
    ["M9", 102.220, 44.000], ["M9", 102.220, 48.000], ["M9", 102.220, 52.000], ["M9", 102.220, 56.000],
    ["M9", 103.260, 44.000], ["M9", 103.260, 48.000], ["M9", 103.260, 52.000], ["M9", 103.260, 56.000],
    ["M9", 104.300, 44.000], ["M9", 104.300, 48.000], ["M9", 104.300, 52.000], ["M9", 104.300, 56.000],
    ["M9", 105.340, 44.000], ["M9", 105.340, 48.000], ["M9", 105.340, 52.000], ["M9", 105.340, 56.000],
    ["M9", 106.380, 44.000], ["M9", 106.380, 48.000], ["M9", 106.380, 52.000], ["M9", 106.380, 56.000],
    ["M9", 107.420, 44.000], ["M9", 107.420, 48.000], ["M9", 107.420, 52.000], ["M9", 107.420, 56.000],
    ["M9", 192.700, 44.000], ["M9", 192.700, 48.000], ["M9", 192.700, 52.000], ["M9", 192.700, 56.000],
    ["M9", 193.740, 44.000], ["M9", 193.740, 48.000], ["M9", 193.740, 52.000], ["M9", 193.740, 56.000],
    ["M9", 194.780, 44.000], ["M9", 194.780, 48.000], ["M9", 194.780, 52.000], ["M9", 194.780, 56.000],
    ["M9", 195.820, 44.000], ["M9", 195.820, 48.000], ["M9", 195.820, 52.000], ["M9", 195.820, 56.000],
    ["M9", 196.860, 44.000], ["M9", 196.860, 48.000], ["M9", 196.860, 52.000], ["M9", 196.860, 56.000],
    ["M9", 197.900, 44.000], ["M9", 197.900, 48.000], ["M9", 197.900, 52.000], ["M9", 197.900, 56.000],
    ["M9", 198.940, 44.000], ["M9", 198.940, 48.000], ["M9", 198.940, 52.000], ["M9", 198.940, 56.000],
    ["M9", 199.980, 44.000], ["M9", 199.980, 48.000], ["M9", 199.980, 52.000], ["M9", 199.980, 56.000],
    ["M9", 201.020, 44.000], ["M9", 201.020, 48.000], ["M9", 201.020, 52.000], ["M9", 201.020, 56.000],
    ["M9", 202.060, 44.000], ["M9", 202.060, 48.000], ["M9", 202.060, 52.000], ["M9", 202.060, 56.000],
    ["M9", 203.100, 44.000], ["M9", 203.100, 48.000], ["M9", 203.100, 52.000], ["M9", 203.100, 56.000],
    ["M9", 204.140, 44.000], ["M9", 204.140, 48.000], ["M9", 204.140, 52.000], ["M9", 204.140, 56.000],
    ["M9", 205.180, 44.000], ["M9", 205.180, 48.000], ["M9", 205.180, 52.000], ["M9", 205.180, 56.000],
    ["M9", 206.220, 44.000], ["M9", 206.220, 48.000], ["M9", 206.220, 52.000], ["M9", 206.220, 56.000],
    ["M9", 207.260, 44.000], ["M9", 207.260, 48.000], ["M9", 207.260, 52.000], ["M9", 207.260, 56.000],
    ["M9", 292.540, 44.000], ["M9", 292.540, 48.000], ["M9", 292.540, 52.000], ["M9", 292.540, 56.000],
    ["M9", 293.580, 44.000], ["M9", 293.580, 48.000], ["M9", 293.580, 52.000], ["M9", 293.580, 56.000],
    ["M9", 294.620, 44.000], ["M9", 294.620, 48.000], ["M9", 294.620, 52.000], ["M9", 294.620, 56.000],
    ["M9", 295.660, 44.000], ["M9", 295.660, 48.000], ["M9", 295.660, 52.000], ["M9", 295.660, 56.000],
    ["M9", 296.700, 44.000], ["M9", 296.700, 48.000], ["M9", 296.700, 52.000], ["M9", 296.700, 56.000],
    ["M9", 297.740, 44.000], ["M9", 297.740, 48.000], ["M9", 297.740, 52.000], ["M9", 297.740, 56.000],
    ["M9", 298.780, 44.000], ["M9", 298.780, 48.000], ["M9", 298.780, 52.000], ["M9", 298.780, 56.000],
    ["M9", 299.820, 44.000], ["M9", 299.820, 48.000], ["M9", 299.820, 52.000], ["M9", 299.820, 56.000],
    ["M9", 300.860, 44.000], ["M9", 300.860, 48.000], ["M9", 300.860, 52.000], ["M9", 300.860, 56.000],
    ["M9", 301.900, 44.000], ["M9", 301.900, 48.000], ["M9", 301.900, 52.000], ["M9", 301.900, 56.000],
    ["M9", 302.940, 44.000], ["M9", 302.940, 48.000], ["M9", 302.940, 52.000], ["M9", 302.940, 56.000],
    ["M9", 303.980, 44.000], ["M9", 303.980, 48.000], ["M9", 303.980, 52.000], ["M9", 303.980, 56.000],
    ["M9", 305.020, 44.000], ["M9", 305.020, 48.000], ["M9", 305.020, 52.000], ["M9", 305.020, 56.000],
    ["M9", 306.060, 44.000], ["M9", 306.060, 48.000], ["M9", 306.060, 52.000], ["M9", 306.060, 56.000],
    ["M9", 307.100, 44.000], ["M9", 307.100, 48.000], ["M9", 307.100, 52.000], ["M9", 307.100, 56.000],
    ["M9", 42.940, 94.000], ["M9", 42.940, 98.000], ["M9", 42.940, 102.000], ["M9", 42.940, 106.000],
    ["M9", 43.980, 94.000], ["M9", 43.980, 98.000], ["M9", 43.980, 102.000], ["M9", 43.980, 106.000],
    ["M9", 45.020, 94.000], ["M9", 45.020, 98.000], ["M9", 45.020, 102.000], ["M9", 45.020, 106.000],
    ["M9", 46.060, 94.000], ["M9", 46.060, 98.000], ["M9", 46.060, 102.000], ["M9", 46.060, 106.000],
    ["M9", 47.100, 94.000], ["M9", 47.100, 98.000], ["M9", 47.100, 102.000], ["M9", 47.100, 106.000],
    ["M9", 48.140, 94.000], ["M9", 48.140, 98.000], ["M9", 48.140, 102.000], ["M9", 48.140, 106.000],
    ["M9", 49.180, 94.000], ["M9", 49.180, 98.000], ["M9", 49.180, 102.000], ["M9", 49.180, 106.000],
    ["M9", 50.220, 94.000], ["M9", 50.220, 98.000], ["M9", 50.220, 102.000], ["M9", 50.220, 106.000],
    ["M9", 51.260, 94.000], ["M9", 51.260, 98.000], ["M9", 51.260, 102.000], ["M9", 51.260, 106.000],
    ["M9", 52.300, 94.000], ["M9", 52.300, 98.000], ["M9", 52.300, 102.000], ["M9", 52.300, 106.000],
    ["M9", 53.340, 94.000], ["M9", 53.340, 98.000], ["M9", 53.340, 102.000], ["M9", 53.340, 106.000],
    ["M9", 54.380, 94.000], ["M9", 54.380, 98.000], ["M9", 54.380, 102.000], ["M9", 54.380, 106.000],
    ["M9", 55.420, 94.000], ["M9", 55.420, 98.000], ["M9", 55.420, 102.000], ["M9", 55.420, 106.000],
    ["M9", 56.460, 94.000], ["M9", 56.460, 98.000], ["M9", 56.460, 102.000], ["M9", 56.460, 106.000],
    ["M9", 57.500, 94.000], ["M9", 57.500, 98.000], ["M9", 57.500, 102.000], ["M9", 57.500, 106.000],
    ["M9", 142.780, 94.000], ["M9", 142.780, 98.000], ["M9", 142.780, 102.000], ["M9", 142.780, 106.000],
    ["M9", 143.820, 94.000], ["M9", 143.820, 98.000], ["M9", 143.820, 102.000], ["M9", 143.820, 106.000],
    ["M9", 144.860, 94.000], ["M9", 144.860, 98.000], ["M9", 144.860, 102.000], ["M9", 144.860, 106.000],
    ["M9", 145.900, 94.000], ["M9", 145.900, 98.000], ["M9", 145.900, 102.000], ["M9", 145.900, 106.000],
    ["M9", 146.940, 94.000], ["M9", 146.940, 98.000], ["M9", 146.940, 102.000], ["M9", 146.940, 106.000],
    ["M9", 147.980, 94.000], ["M9", 147.980, 98.000], ["M9", 147.980, 102.000], ["M9", 147.980, 106.000],
    ["M9", 149.020, 94.000], ["M9", 149.020, 98.000], ["M9", 149.020, 102.000], ["M9", 149.020, 106.000],
    ["M9", 150.060, 94.000], ["M9", 150.060, 98.000], ["M9", 150.060, 102.000], ["M9", 150.060, 106.000],
    ["M9", 151.100, 94.000], ["M9", 151.100, 98.000], ["M9", 151.100, 102.000], ["M9", 151.100, 106.000],
    ["M9", 152.140, 94.000], ["M9", 152.140, 98.000], ["M9", 152.140, 102.000], ["M9", 152.140, 106.000],
    ["M9", 153.180, 94.000], ["M9", 153.180, 98.000], ["M9", 153.180, 102.000], ["M9", 153.180, 106.000],
    ["M9", 154.220, 94.000], ["M9", 154.220, 98.000], ["M9", 154.220, 102.000], ["M9", 154.220, 106.000],
    ["M9", 155.260, 94.000], ["M9", 155.260, 98.000], ["M9", 155.260, 102.000], ["M9", 155.260, 106.000],
    ["M9", 156.300, 94.000], ["M9", 156.300, 98.000], ["M9", 156.300, 102.000], ["M9", 156.300, 106.000],
    ["M9", 157.340, 94.000], ["M9", 157.340, 98.000], ["M9", 157.340, 102.000], ["M9", 157.340, 106.000],
    ["M9", 242.620, 94.000], ["M9", 242.620, 98.000], ["M9", 242.620, 102.000], ["M9", 242.620, 106.000],
    ["M9", 243.660, 94.000], ["M9", 243.660, 98.000], ["M9", 243.660, 102.000], ["M9", 243.660, 106.000],
    ["M9", 244.700, 94.000], ["M9", 244.700, 98.000], ["M9", 244.700, 102.000], ["M9", 244.700, 106.000],
    ["M9", 245.740, 94.000], ["M9", 245.740, 98.000], ["M9", 245.740, 102.000], ["M9", 245.740, 106.000],
    ["M9", 246.780, 94.000], ["M9", 246.780, 98.000], ["M9", 246.780, 102.000], ["M9", 246.780, 106.000],
    ["M9", 247.820, 94.000], ["M9", 247.820, 98.000], ["M9", 247.820, 102.000], ["M9", 247.820, 106.000],
    ["M9", 248.860, 94.000], ["M9", 248.860, 98.000], ["M9", 248.860, 102.000], ["M9", 248.860, 106.000],
    ["M9", 249.900, 94.000], ["M9", 249.900, 98.000], ["M9", 249.900, 102.000], ["M9", 249.900, 106.000],
    ["M9", 250.940, 94.000], ["M9", 250.940, 98.000], ["M9", 250.940, 102.000], ["M9", 250.940, 106.000],
    ["M9", 251.980, 94.000], ["M9", 251.980, 98.000], ["M9", 251.980, 102.000], ["M9", 251.980, 106.000],
    ["M9", 253.020, 94.000], ["M9", 253.020, 98.000], ["M9", 253.020, 102.000], ["M9", 253.020, 106.000],
    ["M9", 254.060, 94.000], ["M9", 254.060, 98.000], ["M9", 254.060, 102.000], ["M9", 254.060, 106.000],
    ["M9", 255.100, 94.000], ["M9", 255.100, 98.000], ["M9", 255.100, 102.000], ["M9", 255.100, 106.000],
    ["M9", 256.140, 94.000], ["M9", 256.140, 98.000], ["M9", 256.140, 102.000], ["M9", 256.140, 106.000],
    ["M9", 257.180, 94.000], ["M9", 257.180, 98.000], ["M9", 257.180, 102.000], ["M9", 257.180, 106.000],
    ["M9", 342.460, 94.000], ["M9", 342.460, 98.000], ["M9", 342.460, 102.000], ["M9", 342.460, 106.000],
    ["M9", 343.500, 94.000], ["M9", 343.500, 98.000], ["M9", 343.500, 102.000], ["M9", 343.500, 106.000],
    ["M9", 344.540, 94.000], ["M9", 344.540, 98.000], ["M9", 344.540, 102.000], ["M9", 344.540, 106.000],
    ["M9", 345.580, 94.000], ["M9", 345.580, 98.000], ["M9", 345.580, 102.000], ["M9", 345.580, 106.000],
    ["M9", 346.620, 94.000], ["M9", 346.620, 98.000], ["M9", 346.620, 102.000], ["M9", 346.620, 106.000],
    ["M9", 347.660, 94.000], ["M9", 347.660, 98.000], ["M9", 347.660, 102.000], ["M9", 347.660, 106.000],
    ["M9", 348.700, 94.000], ["M9", 348.700, 98.000], ["M9", 348.700, 102.000], ["M9", 348.700, 106.000],
    ["M9", 349.740, 94.000], ["M9", 349.740, 98.000], ["M9", 349.740, 102.000], ["M9", 349.740, 106.000],
    ["M9", 350.780, 94.000], ["M9", 350.780, 98.000], ["M9", 350.780, 102.000], ["M9", 350.780, 106.000],
    ["M9", 351.820, 94.000], ["M9", 351.820, 98.000], ["M9", 351.820, 102.000], ["M9", 351.820, 106.000],
    ["M9", 352.860, 94.000], ["M9", 352.860, 98.000], ["M9", 352.860, 102.000], ["M9", 352.860, 106.000],
    ["M9", 353.900, 94.000], ["M9", 353.900, 98.000], ["M9", 353.900, 102.000], ["M9", 353.900, 106.000],
    ["M9", 354.940, 94.000], ["M9", 354.940, 98.000], ["M9", 354.940, 102.000], ["M9", 354.940, 106.000],
    ["M9", 355.980, 94.000], ["M9", 355.980, 98.000], ["M9", 355.980, 102.000], ["M9", 355.980, 106.000],
    ["M9", 357.020, 94.000], ["M9", 357.020, 98.000], ["M9", 357.020, 102.000], ["M9", 357.020, 106.000],
    ["M9", 1.340, 144.000], ["M9", 1.340, 148.000], ["M9", 1.340, 152.000], ["M9", 1.340, 156.000],
    ["M9", 2.380, 144.000], ["M9", 2.380, 148.000], ["M9", 2.380, 152.000], ["M9", 2.380, 156.000],
    ["M9", 3.420, 144.000], ["M9", 3.420, 148.000], ["M9", 3.420, 152.000], ["M9", 3.420, 156.000],
    ["M9", 4.460, 144.000], ["M9", 4.460, 148.000], ["M9", 4.460, 152.000], ["M9", 4.460, 156.000],
    ["M9", 5.500, 144.000], ["M9", 5.500, 148.000], ["M9", 5.500, 152.000], ["M9", 5.500, 156.000],
    ["M9", 6.540, 144.000], ["M9", 6.540, 148.000], ["M9", 6.540, 152.000], ["M9", 6.540, 156.000],
    ["M9", 7.580, 144.000], ["M9", 7.580, 148.000], ["M9", 7.580, 152.000], ["M9", 7.580, 156.000],
    ["M9", 92.860, 144.000], ["M9", 92.860, 148.000], ["M9", 92.860, 152.000], ["M9", 92.860, 156.000],
    ["M9", 93.900, 144.000], ["M9", 93.900, 148.000], ["M9", 93.900, 152.000], ["M9", 93.900, 156.000],
    ["M9", 94.940, 144.000], ["M9", 94.940, 148.000], ["M9", 94.940, 152.000], ["M9", 94.940, 156.000],
    ["M9", 95.980, 144.000], ["M9", 95.980, 148.000], ["M9", 95.980, 152.000], ["M9", 95.980, 156.000],
    ["M9", 97.020, 144.000], ["M9", 97.020, 148.000], ["M9", 97.020, 152.000], ["M9", 97.020, 156.000],
    ["M9", 98.060, 144.000], ["M9", 98.060, 148.000], ["M9", 98.060, 152.000], ["M9", 98.060, 156.000],
    ["M9", 99.100, 144.000], ["M9", 99.100, 148.000], ["M9", 99.100, 152.000], ["M9", 99.100, 156.000],
    ["M9", 100.140, 144.000], ["M9", 100.140, 148.000], ["M9", 100.140, 152.000], ["M9", 100.140, 156.000],
    ["M9", 101.180, 144.000], ["M9", 101.180, 148.000], ["M9", 101.180, 152.000], ["M9", 101.180, 156.000],
    ["M9", 102.220, 144.000], ["M9", 102.220, 148.000], ["M9", 102.220, 152.000], ["M9", 102.220, 156.000],
    ["M9", 103.260, 144.000], ["M9", 103.260, 148.000], ["M9", 103.260, 152.000], ["M9", 103.260, 156.000],
    ["M9", 104.300, 144.000], ["M9", 104.300, 148.000], ["M9", 104.300, 152.000], ["M9", 104.300, 156.000],
    ["M9", 105.340, 144.000], ["M9", 105.340, 148.000], ["M9", 105.340, 152.000], ["M9", 105.340, 156.000],
    ["M9", 106.380, 144.000], ["M9", 106.380, 148.000], ["M9", 106.380, 152.000], ["M9", 106.380, 156.000],
    ["M9", 107.420, 144.000], ["M9", 107.420, 148.000], ["M9", 107.420, 152.000], ["M9", 107.420, 156.000],
    ["M9", 192.700, 144.000], ["M9", 192.700, 148.000], ["M9", 192.700, 152.000], ["M9", 192.700, 156.000],
    ["M9", 193.740, 144.000], ["M9", 193.740, 148.000], ["M9", 193.740, 152.000], ["M9", 193.740, 156.000],
    ["M9", 194.780, 144.000], ["M9", 194.780, 148.000], ["M9", 194.780, 152.000], ["M9", 194.780, 156.000],
    ["M9", 195.820, 144.000], ["M9", 195.820, 148.000], ["M9", 195.820, 152.000], ["M9", 195.820, 156.000],
    ["M9", 196.860, 144.000], ["M9", 196.860, 148.000], ["M9", 196.860, 152.000], ["M9", 196.860, 156.000],
    ["M9", 197.900, 144.000], ["M9", 197.900, 148.000], ["M9", 197.900, 152.000], ["M9", 197.900, 156.000],
    ["M9", 198.940, 144.000], ["M9", 198.940, 148.000], ["M9", 198.940, 152.000], ["M9", 198.940, 156.000],
    ["M9", 199.980, 144.000], ["M9", 199.980, 148.000], ["M9", 199.980, 152.000], ["M9", 199.980, 156.000],
    ["M9", 201.020, 144.000], ["M9", 201.020, 148.000], ["M9", 201.020, 152.000], ["M9", 201.020, 156.000],
    ["M9", 202.060, 144.000], ["M9", 202.060, 148.000], ["M9", 202.060, 152.000], ["M9", 202.060, 156.000],
    ["M9", 203.100, 144.000], ["M9", 203.100, 148.000], ["M9", 203.100, 152.000], ["M9", 203.100, 156.000],
    ["M9", 204.140, 144.000], ["M9", 204.140, 148.000], ["M9", 204.140, 152.000], ["M9", 204.140, 156.000],
    ["M9", 205.180, 144.000], ["M9", 205.180, 148.000], ["M9", 205.180, 152.000], ["M9", 205.180, 156.000],
    ["M9", 206.220, 144.000], ["M9", 206.220, 148.000], ["M9", 206.220, 152.000], ["M9", 206.220, 156.000],
    ["M9", 207.260, 144.000], ["M9", 207.260, 148.000], ["M9", 207.260, 152.000], ["M9", 207.260, 156.000],
    ["M9", 292.540, 144.000], ["M9", 292.540, 148.000], ["M9", 292.540, 152.000], ["M9", 292.540, 156.000],
    ["M9", 293.580, 144.000], ["M9", 293.580, 148.000], ["M9", 293.580, 152.000], ["M9", 293.580, 156.000],
    ["M9", 294.620, 144.000], ["M9", 294.620, 148.000], ["M9", 294.620, 152.000], ["M9", 294.620, 156.000],
    ["M9", 295.660, 144.000], ["M9", 295.660, 148.000], ["M9", 295.660, 152.000], ["M9", 295.660, 156.000],
    ["M9", 296.700, 144.000], ["M9", 296.700, 148.000], ["M9", 296.700, 152.000], ["M9", 296.700, 156.000],
    ["M9", 297.740, 144.000], ["M9", 297.740, 148.000], ["M9", 297.740, 152.000], ["M9", 297.740, 156.000],
    ["M9", 298.780, 144.000], ["M9", 298.780, 148.000], ["M9", 298.780, 152.000], ["M9", 298.780, 156.000],
    ["M9", 299.820, 144.000], ["M9", 299.820, 148.000], ["M9", 299.820, 152.000], ["M9", 299.820, 156.000],
    ["M9", 300.860, 144.000], ["M9", 300.860, 148.000], ["M9", 300.860, 152.000], ["M9", 300.860, 156.000],
    ["M9", 301.900, 144.000], ["M9", 301.900, 148.000], ["M9", 301.900, 152.000], ["M9", 301.900, 156.000],
    ["M9", 302.940, 144.000], ["M9", 302.940, 148.000], ["M9", 302.940, 152.000], ["M9", 302.940, 156.000],
    ["M9", 303.980, 144.000], ["M9", 303.980, 148.000], ["M9", 303.980, 152.000], ["M9", 303.980, 156.000],
    ["M9", 305.020, 144.000], ["M9", 305.020, 148.000], ["M9", 305.020, 152.000], ["M9", 305.020, 156.000],
    ["M9", 306.060, 144.000], ["M9", 306.060, 148.000], ["M9", 306.060, 152.000], ["M9", 306.060, 156.000],
    ["M9", 307.100, 144.000], ["M9", 307.100, 148.000], ["M9", 307.100, 152.000], ["M9", 307.100, 156.000],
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
