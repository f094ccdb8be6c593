[power]
sources.VDD = [
  ["M9", 28.620, 19.000],
  ["M9", 28.620, 23.000],
  ["M9", 28.620, 27.000],
  ["M9", 28.620, 31.000],
  ["M9", 17.820, 19.000],
  ["M9", 17.820, 23.000],
  ["M9", 17.820, 27.000],
  ["M9", 17.820, 31.000],
  ["M9", 28.620, 119.000],
  ["M9", 28.620, 123.000],
  ["M9", 28.620, 127.000],
  ["M9", 28.620, 131.000],
  ["M9", 17.820, 119.000],
  ["M9", 17.820, 123.000],
  ["M9", 17.820, 127.000],
  ["M9", 17.820, 131.000],
  ["M9", 82.620, 69.000],
  ["M9", 82.620, 73.000],
  ["M9", 82.620, 77.000],
  ["M9", 82.620, 81.000],
  ["M9", 71.820, 69.000],
  ["M9", 71.820, 73.000],
  ["M9", 71.820, 77.000],
  ["M9", 71.820, 81.000],
  ["M9", 82.620, 169.000],
  ["M9", 82.620, 173.000],
  ["M9", 82.620, 177.000],
  ["M9", 82.620, 181.000],
  ["M9", 71.820, 169.000],
  ["M9", 71.820, 173.000],
  ["M9", 71.820, 177.000],
  ["M9", 71.820, 181.000],
  ["M9", 125.820, 19.000],
  ["M9", 125.820, 23.000],
  ["M9", 125.820, 27.000],
  ["M9", 125.820, 31.000],
  ["M9", 125.820, 119.000],
  ["M9", 125.820, 123.000],
  ["M9", 125.820, 127.000],
  ["M9", 125.820, 131.000],
  ["M9", 179.820, 69.000],
  ["M9", 179.820, 73.000],
  ["M9", 179.820, 77.000],
  ["M9", 179.820, 81.000],
  ["M9", 169.020, 69.000],
  ["M9", 169.020, 73.000],
  ["M9", 169.020, 77.000],
  ["M9", 169.020, 81.000],
  ["M9", 179.820, 169.000],
  ["M9", 179.820, 173.000],
  ["M9", 179.820, 177.000],
  ["M9", 179.820, 181.000],
  ["M9", 169.020, 169.000],
  ["M9", 169.020, 173.000],
  ["M9", 169.020, 177.000],
  ["M9", 169.020, 181.000],
  ["M9", 223.020, 19.000],
  ["M9", 223.020, 23.000],
  ["M9", 223.020, 27.000],
  ["M9", 223.020, 31.000],
  ["M9", 223.020, 119.000],
  ["M9", 223.020, 123.000],
  ["M9", 223.020, 127.000],
  ["M9", 223.020, 131.000]
]
sources.VSS = [
  ["M9", 23.220, 69.000],
  ["M9", 23.220, 73.000],
  ["M9", 23.220, 77.000],
  ["M9", 23.220, 81.000],
  ["M9", 23.220, 169.000],
  ["M9", 23.220, 173.000],
  ["M9", 23.220, 177.000],
  ["M9", 23.220, 181.000],
  ["M9", 77.220, 19.000],
  ["M9", 77.220, 23.000],
  ["M9", 77.220, 27.000],
  ["M9", 77.220, 31.000],
  ["M9", 77.220, 119.000],
  ["M9", 77.220, 123.000],
  ["M9", 77.220, 127.000],
  ["M9", 77.220, 131.000],
  ["M9", 131.220, 69.000],
  ["M9", 131.220, 73.000],
  ["M9", 131.220, 77.000],
  ["M9", 131.220, 81.000],
  ["M9", 120.420, 69.000],
  ["M9", 120.420, 73.000],
  ["M9", 120.420, 77.000],
  ["M9", 120.420, 81.000],
  ["M9", 131.220, 169.000],
  ["M9", 131.220, 173.000],
  ["M9", 131.220, 177.000],
  ["M9", 131.220, 181.000],
  ["M9", 120.420, 169.000],
  ["M9", 120.420, 173.000],
  ["M9", 120.420, 177.000],
  ["M9", 120.420, 181.000],
  ["M9", 174.420, 19.000],
  ["M9", 174.420, 23.000],
  ["M9", 174.420, 27.000],
  ["M9", 174.420, 31.000],
  ["M9", 174.420, 119.000],
  ["M9", 174.420, 123.000],
  ["M9", 174.420, 127.000],
  ["M9", 174.420, 131.000],
  ["M9", 228.420, 69.000],
  ["M9", 228.420, 73.000],
  ["M9", 228.420, 77.000],
  ["M9", 228.420, 81.000],
  ["M9", 217.620, 69.000],
  ["M9", 217.620, 73.000],
  ["M9", 217.620, 77.000],
  ["M9", 217.620, 81.000],
  ["M9", 228.420, 169.000],
  ["M9", 228.420, 173.000],
  ["M9", 228.420, 177.000],
  ["M9", 228.420, 181.000],
  ["M9", 217.620, 169.000],
  ["M9", 217.620, 173.000],
  ["M9", 217.620, 177.000],
  ["M9", 217.620, 181.000]
]
