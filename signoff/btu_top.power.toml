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
  ["M9", 28.620, 219.000],
  ["M9", 28.620, 223.000],
  ["M9", 28.620, 227.000],
  ["M9", 28.620, 231.000],
  ["M9", 17.820, 219.000],
  ["M9", 17.820, 223.000],
  ["M9", 17.820, 227.000],
  ["M9", 17.820, 231.000],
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
  ["M9", 82.620, 269.000],
  ["M9", 82.620, 273.000],
  ["M9", 82.620, 277.000],
  ["M9", 82.620, 281.000],
  ["M9", 71.820, 269.000],
  ["M9", 71.820, 273.000],
  ["M9", 71.820, 277.000],
  ["M9", 71.820, 281.000],
  ["M9", 125.820, 19.000],
  ["M9", 125.820, 23.000],
  ["M9", 125.820, 27.000],
  ["M9", 125.820, 31.000],
  ["M9", 125.820, 119.000],
  ["M9", 125.820, 123.000],
  ["M9", 125.820, 127.000],
  ["M9", 125.820, 131.000],
  ["M9", 125.820, 219.000],
  ["M9", 125.820, 223.000],
  ["M9", 125.820, 227.000],
  ["M9", 125.820, 231.000],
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
  ["M9", 179.820, 269.000],
  ["M9", 179.820, 273.000],
  ["M9", 179.820, 277.000],
  ["M9", 179.820, 281.000],
  ["M9", 169.020, 269.000],
  ["M9", 169.020, 273.000],
  ["M9", 169.020, 277.000],
  ["M9", 169.020, 281.000],
  ["M9", 223.020, 19.000],
  ["M9", 223.020, 23.000],
  ["M9", 223.020, 27.000],
  ["M9", 223.020, 31.000],
  ["M9", 223.020, 119.000],
  ["M9", 223.020, 123.000],
  ["M9", 223.020, 127.000],
  ["M9", 223.020, 131.000],
  ["M9", 223.020, 219.000],
  ["M9", 223.020, 223.000],
  ["M9", 223.020, 227.000],
  ["M9", 223.020, 231.000],
  ["M9", 277.020, 69.000],
  ["M9", 277.020, 73.000],
  ["M9", 277.020, 77.000],
  ["M9", 277.020, 81.000],
  ["M9", 277.020, 169.000],
  ["M9", 277.020, 173.000],
  ["M9", 277.020, 177.000],
  ["M9", 277.020, 181.000],
  ["M9", 277.020, 269.000],
  ["M9", 277.020, 273.000],
  ["M9", 277.020, 277.000],
  ["M9", 277.020, 281.000],
  ["M9", 331.020, 19.000],
  ["M9", 331.020, 23.000],
  ["M9", 331.020, 27.000],
  ["M9", 331.020, 31.000],
  ["M9", 320.220, 19.000],
  ["M9", 320.220, 23.000],
  ["M9", 320.220, 27.000],
  ["M9", 320.220, 31.000],
  ["M9", 331.020, 119.000],
  ["M9", 331.020, 123.000],
  ["M9", 331.020, 127.000],
  ["M9", 331.020, 131.000],
  ["M9", 320.220, 119.000],
  ["M9", 320.220, 123.000],
  ["M9", 320.220, 127.000],
  ["M9", 320.220, 131.000],
  ["M9", 331.020, 219.000],
  ["M9", 331.020, 223.000],
  ["M9", 331.020, 227.000],
  ["M9", 331.020, 231.000],
  ["M9", 320.220, 219.000],
  ["M9", 320.220, 223.000],
  ["M9", 320.220, 227.000],
  ["M9", 320.220, 231.000],
  ["M9", 374.220, 69.000],
  ["M9", 374.220, 73.000],
  ["M9", 374.220, 77.000],
  ["M9", 374.220, 81.000],
  ["M9", 374.220, 169.000],
  ["M9", 374.220, 173.000],
  ["M9", 374.220, 177.000],
  ["M9", 374.220, 181.000],
  ["M9", 374.220, 269.000],
  ["M9", 374.220, 273.000],
  ["M9", 374.220, 277.000],
  ["M9", 374.220, 281.000],
  ["M9", 428.220, 19.000],
  ["M9", 428.220, 23.000],
  ["M9", 428.220, 27.000],
  ["M9", 428.220, 31.000],
  ["M9", 417.420, 19.000],
  ["M9", 417.420, 23.000],
  ["M9", 417.420, 27.000],
  ["M9", 417.420, 31.000],
  ["M9", 428.220, 119.000],
  ["M9", 428.220, 123.000],
  ["M9", 428.220, 127.000],
  ["M9", 428.220, 131.000],
  ["M9", 417.420, 119.000],
  ["M9", 417.420, 123.000],
  ["M9", 417.420, 127.000],
  ["M9", 417.420, 131.000],
  ["M9", 428.220, 219.000],
  ["M9", 428.220, 223.000],
  ["M9", 428.220, 227.000],
  ["M9", 428.220, 231.000],
  ["M9", 417.420, 219.000],
  ["M9", 417.420, 223.000],
  ["M9", 417.420, 227.000],
  ["M9", 417.420, 231.000],
  ["M9", 471.420, 69.000],
  ["M9", 471.420, 73.000],
  ["M9", 471.420, 77.000],
  ["M9", 471.420, 81.000],
  ["M9", 471.420, 169.000],
  ["M9", 471.420, 173.000],
  ["M9", 471.420, 177.000],
  ["M9", 471.420, 181.000],
  ["M9", 471.420, 269.000],
  ["M9", 471.420, 273.000],
  ["M9", 471.420, 277.000],
  ["M9", 471.420, 281.000]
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
  ["M9", 23.220, 269.000],
  ["M9", 23.220, 273.000],
  ["M9", 23.220, 277.000],
  ["M9", 23.220, 281.000],
  ["M9", 77.220, 19.000],
  ["M9", 77.220, 23.000],
  ["M9", 77.220, 27.000],
  ["M9", 77.220, 31.000],
  ["M9", 77.220, 119.000],
  ["M9", 77.220, 123.000],
  ["M9", 77.220, 127.000],
  ["M9", 77.220, 131.000],
  ["M9", 77.220, 219.000],
  ["M9", 77.220, 223.000],
  ["M9", 77.220, 227.000],
  ["M9", 77.220, 231.000],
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
  ["M9", 131.220, 269.000],
  ["M9", 131.220, 273.000],
  ["M9", 131.220, 277.000],
  ["M9", 131.220, 281.000],
  ["M9", 120.420, 269.000],
  ["M9", 120.420, 273.000],
  ["M9", 120.420, 277.000],
  ["M9", 120.420, 281.000],
  ["M9", 174.420, 19.000],
  ["M9", 174.420, 23.000],
  ["M9", 174.420, 27.000],
  ["M9", 174.420, 31.000],
  ["M9", 174.420, 119.000],
  ["M9", 174.420, 123.000],
  ["M9", 174.420, 127.000],
  ["M9", 174.420, 131.000],
  ["M9", 174.420, 219.000],
  ["M9", 174.420, 223.000],
  ["M9", 174.420, 227.000],
  ["M9", 174.420, 231.000],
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
  ["M9", 217.620, 181.000],
  ["M9", 228.420, 269.000],
  ["M9", 228.420, 273.000],
  ["M9", 228.420, 277.000],
  ["M9", 228.420, 281.000],
  ["M9", 217.620, 269.000],
  ["M9", 217.620, 273.000],
  ["M9", 217.620, 277.000],
  ["M9", 217.620, 281.000],
  ["M9", 282.420, 19.000],
  ["M9", 282.420, 23.000],
  ["M9", 282.420, 27.000],
  ["M9", 282.420, 31.000],
  ["M9", 271.620, 19.000],
  ["M9", 271.620, 23.000],
  ["M9", 271.620, 27.000],
  ["M9", 271.620, 31.000],
  ["M9", 282.420, 119.000],
  ["M9", 282.420, 123.000],
  ["M9", 282.420, 127.000],
  ["M9", 282.420, 131.000],
  ["M9", 271.620, 119.000],
  ["M9", 271.620, 123.000],
  ["M9", 271.620, 127.000],
  ["M9", 271.620, 131.000],
  ["M9", 282.420, 219.000],
  ["M9", 282.420, 223.000],
  ["M9", 282.420, 227.000],
  ["M9", 282.420, 231.000],
  ["M9", 271.620, 219.000],
  ["M9", 271.620, 223.000],
  ["M9", 271.620, 227.000],
  ["M9", 271.620, 231.000],
  ["M9", 325.620, 69.000],
  ["M9", 325.620, 73.000],
  ["M9", 325.620, 77.000],
  ["M9", 325.620, 81.000],
  ["M9", 325.620, 169.000],
  ["M9", 325.620, 173.000],
  ["M9", 325.620, 177.000],
  ["M9", 325.620, 181.000],
  ["M9", 325.620, 269.000],
  ["M9", 325.620, 273.000],
  ["M9", 325.620, 277.000],
  ["M9", 325.620, 281.000],
  ["M9", 379.620, 19.000],
  ["M9", 379.620, 23.000],
  ["M9", 379.620, 27.000],
  ["M9", 379.620, 31.000],
  ["M9", 368.820, 19.000],
  ["M9", 368.820, 23.000],
  ["M9", 368.820, 27.000],
  ["M9", 368.820, 31.000],
  ["M9", 379.620, 119.000],
  ["M9", 379.620, 123.000],
  ["M9", 379.620, 127.000],
  ["M9", 379.620, 131.000],
  ["M9", 368.820, 119.000],
  ["M9", 368.820, 123.000],
  ["M9", 368.820, 127.000],
  ["M9", 368.820, 131.000],
  ["M9", 379.620, 219.000],
  ["M9", 379.620, 223.000],
  ["M9", 379.620, 227.000],
  ["M9", 379.620, 231.000],
  ["M9", 368.820, 219.000],
  ["M9", 368.820, 223.000],
  ["M9", 368.820, 227.000],
  ["M9", 368.820, 231.000],
  ["M9", 422.820, 69.000],
  ["M9", 422.820, 73.000],
  ["M9", 422.820, 77.000],
  ["M9", 422.820, 81.000],
  ["M9", 422.820, 169.000],
  ["M9", 422.820, 173.000],
  ["M9", 422.820, 177.000],
  ["M9", 422.820, 181.000],
  ["M9", 422.820, 269.000],
  ["M9", 422.820, 273.000],
  ["M9", 422.820, 277.000],
  ["M9", 422.820, 281.000],
  ["M9", 476.820, 19.000],
  ["M9", 476.820, 23.000],
  ["M9", 476.820, 27.000],
  ["M9", 476.820, 31.000],
  ["M9", 476.820, 119.000],
  ["M9", 476.820, 123.000],
  ["M9", 476.820, 127.000],
  ["M9", 476.820, 131.000],
  ["M9", 476.820, 219.000],
  ["M9", 476.820, 223.000],
  ["M9", 476.820, 227.000],
  ["M9", 476.820, 231.000]
]
