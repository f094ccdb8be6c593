[power]
sources.VDD = [
  ["M9", 28.620, 19.000],
  ["M9", 28.620, 23.000],
  ["M9", 28.620, 27.000],
  ["M9", 28.620, 31.000],
  ["M9", 23.220, 19.000],
  ["M9", 23.220, 23.000],
  ["M9", 23.220, 27.000],
  ["M9", 23.220, 31.000],
  ["M9", 17.820, 19.000],
  ["M9", 17.820, 23.000],
  ["M9", 17.820, 27.000],
  ["M9", 17.820, 31.000],
  ["M9", 28.620, 119.000],
  ["M9", 28.620, 123.000],
  ["M9", 28.620, 127.000],
  ["M9", 28.620, 131.000],
  ["M9", 23.220, 119.000],
  ["M9", 23.220, 123.000],
  ["M9", 23.220, 127.000],
  ["M9", 23.220, 131.000],
  ["M9", 17.820, 119.000],
  ["M9", 17.820, 123.000],
  ["M9", 17.820, 127.000],
  ["M9", 17.820, 131.000],
  ["M9", 28.620, 219.000],
  ["M9", 28.620, 223.000],
  ["M9", 28.620, 227.000],
  ["M9", 28.620, 231.000],
  ["M9", 23.220, 219.000],
  ["M9", 23.220, 223.000],
  ["M9", 23.220, 227.000],
  ["M9", 23.220, 231.000],
  ["M9", 17.820, 219.000],
  ["M9", 17.820, 223.000],
  ["M9", 17.820, 227.000],
  ["M9", 17.820, 231.000],
  ["M9", 82.620, 69.000],
  ["M9", 82.620, 73.000],
  ["M9", 82.620, 77.000],
  ["M9", 82.620, 81.000],
  ["M9", 77.220, 69.000],
  ["M9", 77.220, 73.000],
  ["M9", 77.220, 77.000],
  ["M9", 77.220, 81.000],
  ["M9", 71.820, 69.000],
  ["M9", 71.820, 73.000],
  ["M9", 71.820, 77.000],
  ["M9", 71.820, 81.000],
  ["M9", 82.620, 169.000],
  ["M9", 82.620, 173.000],
  ["M9", 82.620, 177.000],
  ["M9", 82.620, 181.000],
  ["M9", 77.220, 169.000],
  ["M9", 77.220, 173.000],
  ["M9", 77.220, 177.000],
  ["M9", 77.220, 181.000],
  ["M9", 71.820, 169.000],
  ["M9", 71.820, 173.000],
  ["M9", 71.820, 177.000],
  ["M9", 71.820, 181.000],
  ["M9", 82.620, 269.000],
  ["M9", 82.620, 273.000],
  ["M9", 82.620, 277.000],
  ["M9", 82.620, 281.000],
  ["M9", 77.220, 269.000],
  ["M9", 77.220, 273.000],
  ["M9", 77.220, 277.000],
  ["M9", 77.220, 281.000],
  ["M9", 71.820, 269.000],
  ["M9", 71.820, 273.000],
  ["M9", 71.820, 277.000],
  ["M9", 71.820, 281.000],
  ["M9", 131.220, 19.000],
  ["M9", 131.220, 23.000],
  ["M9", 131.220, 27.000],
  ["M9", 131.220, 31.000],
  ["M9", 125.820, 19.000],
  ["M9", 125.820, 23.000],
  ["M9", 125.820, 27.000],
  ["M9", 125.820, 31.000],
  ["M9", 120.420, 19.000],
  ["M9", 120.420, 23.000],
  ["M9", 120.420, 27.000],
  ["M9", 120.420, 31.000],
  ["M9", 131.220, 119.000],
  ["M9", 131.220, 123.000],
  ["M9", 131.220, 127.000],
  ["M9", 131.220, 131.000],
  ["M9", 125.820, 119.000],
  ["M9", 125.820, 123.000],
  ["M9", 125.820, 127.000],
  ["M9", 125.820, 131.000],
  ["M9", 120.420, 119.000],
  ["M9", 120.420, 123.000],
  ["M9", 120.420, 127.000],
  ["M9", 120.420, 131.000],
  ["M9", 131.220, 219.000],
  ["M9", 131.220, 223.000],
  ["M9", 131.220, 227.000],
  ["M9", 131.220, 231.000],
  ["M9", 125.820, 219.000],
  ["M9", 125.820, 223.000],
  ["M9", 125.820, 227.000],
  ["M9", 125.820, 231.000],
  ["M9", 120.420, 219.000],
  ["M9", 120.420, 223.000],
  ["M9", 120.420, 227.000],
  ["M9", 120.420, 231.000],
  ["M9", 179.820, 69.000],
  ["M9", 179.820, 73.000],
  ["M9", 179.820, 77.000],
  ["M9", 179.820, 81.000],
  ["M9", 174.420, 69.000],
  ["M9", 174.420, 73.000],
  ["M9", 174.420, 77.000],
  ["M9", 174.420, 81.000],
  ["M9", 169.020, 69.000],
  ["M9", 169.020, 73.000],
  ["M9", 169.020, 77.000],
  ["M9", 169.020, 81.000],
  ["M9", 179.820, 169.000],
  ["M9", 179.820, 173.000],
  ["M9", 179.820, 177.000],
  ["M9", 179.820, 181.000],
  ["M9", 174.420, 169.000],
  ["M9", 174.420, 173.000],
  ["M9", 174.420, 177.000],
  ["M9", 174.420, 181.000],
  ["M9", 169.020, 169.000],
  ["M9", 169.020, 173.000],
  ["M9", 169.020, 177.000],
  ["M9", 169.020, 181.000],
  ["M9", 179.820, 269.000],
  ["M9", 179.820, 273.000],
  ["M9", 179.820, 277.000],
  ["M9", 179.820, 281.000],
  ["M9", 174.420, 269.000],
  ["M9", 174.420, 273.000],
  ["M9", 174.420, 277.000],
  ["M9", 174.420, 281.000],
  ["M9", 169.020, 269.000],
  ["M9", 169.020, 273.000],
  ["M9", 169.020, 277.000],
  ["M9", 169.020, 281.000],
  ["M9", 228.420, 19.000],
  ["M9", 228.420, 23.000],
  ["M9", 228.420, 27.000],
  ["M9", 228.420, 31.000],
  ["M9", 223.020, 19.000],
  ["M9", 223.020, 23.000],
  ["M9", 223.020, 27.000],
  ["M9", 223.020, 31.000],
  ["M9", 217.620, 19.000],
  ["M9", 217.620, 23.000],
  ["M9", 217.620, 27.000],
  ["M9", 217.620, 31.000],
  ["M9", 228.420, 119.000],
  ["M9", 228.420, 123.000],
  ["M9", 228.420, 127.000],
  ["M9", 228.420, 131.000],
  ["M9", 223.020, 119.000],
  ["M9", 223.020, 123.000],
  ["M9", 223.020, 127.000],
  ["M9", 223.020, 131.000],
  ["M9", 217.620, 119.000],
  ["M9", 217.620, 123.000],
  ["M9", 217.620, 127.000],
  ["M9", 217.620, 131.000],
  ["M9", 228.420, 219.000],
  ["M9", 228.420, 223.000],
  ["M9", 228.420, 227.000],
  ["M9", 228.420, 231.000],
  ["M9", 223.020, 219.000],
  ["M9", 223.020, 223.000],
  ["M9", 223.020, 227.000],
  ["M9", 223.020, 231.000],
  ["M9", 217.620, 219.000],
  ["M9", 217.620, 223.000],
  ["M9", 217.620, 227.000],
  ["M9", 217.620, 231.000],
  ["M9", 282.420, 69.000],
  ["M9", 282.420, 73.000],
  ["M9", 282.420, 77.000],
  ["M9", 282.420, 81.000],
  ["M9", 277.020, 69.000],
  ["M9", 277.020, 73.000],
  ["M9", 277.020, 77.000],
  ["M9", 277.020, 81.000],
  ["M9", 271.620, 69.000],
  ["M9", 271.620, 73.000],
  ["M9", 271.620, 77.000],
  ["M9", 271.620, 81.000],
  ["M9", 282.420, 169.000],
  ["M9", 282.420, 173.000],
  ["M9", 282.420, 177.000],
  ["M9", 282.420, 181.000],
  ["M9", 277.020, 169.000],
  ["M9", 277.020, 173.000],
  ["M9", 277.020, 177.000],
  ["M9", 277.020, 181.000],
  ["M9", 271.620, 169.000],
  ["M9", 271.620, 173.000],
  ["M9", 271.620, 177.000],
  ["M9", 271.620, 181.000],
  ["M9", 282.420, 269.000],
  ["M9", 282.420, 273.000],
  ["M9", 282.420, 277.000],
  ["M9", 282.420, 281.000],
  ["M9", 277.020, 269.000],
  ["M9", 277.020, 273.000],
  ["M9", 277.020, 277.000],
  ["M9", 277.020, 281.000],
  ["M9", 271.620, 269.000],
  ["M9", 271.620, 273.000],
  ["M9", 271.620, 277.000],
  ["M9", 271.620, 281.000],
  ["M9", 331.020, 19.000],
  ["M9", 331.020, 23.000],
  ["M9", 331.020, 27.000],
  ["M9", 331.020, 31.000],
  ["M9", 325.620, 19.000],
  ["M9", 325.620, 23.000],
  ["M9", 325.620, 27.000],
  ["M9", 325.620, 31.000],
  ["M9", 320.220, 19.000],
  ["M9", 320.220, 23.000],
  ["M9", 320.220, 27.000],
  ["M9", 320.220, 31.000],
  ["M9", 331.020, 119.000],
  ["M9", 331.020, 123.000],
  ["M9", 331.020, 127.000],
  ["M9", 331.020, 131.000],
  ["M9", 325.620, 119.000],
  ["M9", 325.620, 123.000],
  ["M9", 325.620, 127.000],
  ["M9", 325.620, 131.000],
  ["M9", 320.220, 119.000],
  ["M9", 320.220, 123.000],
  ["M9", 320.220, 127.000],
  ["M9", 320.220, 131.000],
  ["M9", 331.020, 219.000],
  ["M9", 331.020, 223.000],
  ["M9", 331.020, 227.000],
  ["M9", 331.020, 231.000],
  ["M9", 325.620, 219.000],
  ["M9", 325.620, 223.000],
  ["M9", 325.620, 227.000],
  ["M9", 325.620, 231.000],
  ["M9", 320.220, 219.000],
  ["M9", 320.220, 223.000],
  ["M9", 320.220, 227.000],
  ["M9", 320.220, 231.000],
  ["M9", 379.620, 69.000],
  ["M9", 379.620, 73.000],
  ["M9", 379.620, 77.000],
  ["M9", 379.620, 81.000],
  ["M9", 374.220, 69.000],
  ["M9", 374.220, 73.000],
  ["M9", 374.220, 77.000],
  ["M9", 374.220, 81.000],
  ["M9", 368.820, 69.000],
  ["M9", 368.820, 73.000],
  ["M9", 368.820, 77.000],
  ["M9", 368.820, 81.000],
  ["M9", 379.620, 169.000],
  ["M9", 379.620, 173.000],
  ["M9", 379.620, 177.000],
  ["M9", 379.620, 181.000],
  ["M9", 374.220, 169.000],
  ["M9", 374.220, 173.000],
  ["M9", 374.220, 177.000],
  ["M9", 374.220, 181.000],
  ["M9", 368.820, 169.000],
  ["M9", 368.820, 173.000],
  ["M9", 368.820, 177.000],
  ["M9", 368.820, 181.000],
  ["M9", 379.620, 269.000],
  ["M9", 379.620, 273.000],
  ["M9", 379.620, 277.000],
  ["M9", 379.620, 281.000],
  ["M9", 374.220, 269.000],
  ["M9", 374.220, 273.000],
  ["M9", 374.220, 277.000],
  ["M9", 374.220, 281.000],
  ["M9", 368.820, 269.000],
  ["M9", 368.820, 273.000],
  ["M9", 368.820, 277.000],
  ["M9", 368.820, 281.000],
  ["M9", 428.220, 19.000],
  ["M9", 428.220, 23.000],
  ["M9", 428.220, 27.000],
  ["M9", 428.220, 31.000],
  ["M9", 422.820, 19.000],
  ["M9", 422.820, 23.000],
  ["M9", 422.820, 27.000],
  ["M9", 422.820, 31.000],
  ["M9", 417.420, 19.000],
  ["M9", 417.420, 23.000],
  ["M9", 417.420, 27.000],
  ["M9", 417.420, 31.000],
  ["M9", 428.220, 119.000],
  ["M9", 428.220, 123.000],
  ["M9", 428.220, 127.000],
  ["M9", 428.220, 131.000],
  ["M9", 422.820, 119.000],
  ["M9", 422.820, 123.000],
  ["M9", 422.820, 127.000],
  ["M9", 422.820, 131.000],
  ["M9", 417.420, 119.000],
  ["M9", 417.420, 123.000],
  ["M9", 417.420, 127.000],
  ["M9", 417.420, 131.000],
  ["M9", 428.220, 219.000],
  ["M9", 428.220, 223.000],
  ["M9", 428.220, 227.000],
  ["M9", 428.220, 231.000],
  ["M9", 422.820, 219.000],
  ["M9", 422.820, 223.000],
  ["M9", 422.820, 227.000],
  ["M9", 422.820, 231.000],
  ["M9", 417.420, 219.000],
  ["M9", 417.420, 223.000],
  ["M9", 417.420, 227.000],
  ["M9", 417.420, 231.000],
  ["M9", 482.220, 69.000],
  ["M9", 482.220, 73.000],
  ["M9", 482.220, 77.000],
  ["M9", 482.220, 81.000],
  ["M9", 476.820, 69.000],
  ["M9", 476.820, 73.000],
  ["M9", 476.820, 77.000],
  ["M9", 476.820, 81.000],
  ["M9", 471.420, 69.000],
  ["M9", 471.420, 73.000],
  ["M9", 471.420, 77.000],
  ["M9", 471.420, 81.000],
  ["M9", 482.220, 169.000],
  ["M9", 482.220, 173.000],
  ["M9", 482.220, 177.000],
  ["M9", 482.220, 181.000],
  ["M9", 476.820, 169.000],
  ["M9", 476.820, 173.000],
  ["M9", 476.820, 177.000],
  ["M9", 476.820, 181.000],
  ["M9", 471.420, 169.000],
  ["M9", 471.420, 173.000],
  ["M9", 471.420, 177.000],
  ["M9", 471.420, 181.000],
  ["M9", 482.220, 269.000],
  ["M9", 482.220, 273.000],
  ["M9", 482.220, 277.000],
  ["M9", 482.220, 281.000],
  ["M9", 476.820, 269.000],
  ["M9", 476.820, 273.000],
  ["M9", 476.820, 277.000],
  ["M9", 476.820, 281.000],
  ["M9", 471.420, 269.000],
  ["M9", 471.420, 273.000],
  ["M9", 471.420, 277.000],
  ["M9", 471.420, 281.000]
]
sources.VSS = [
  ["M9", 31.320, 69.000],
  ["M9", 31.320, 73.000],
  ["M9", 31.320, 77.000],
  ["M9", 31.320, 81.000],
  ["M9", 25.920, 69.000],
  ["M9", 25.920, 73.000],
  ["M9", 25.920, 77.000],
  ["M9", 25.920, 81.000],
  ["M9", 20.520, 69.000],
  ["M9", 20.520, 73.000],
  ["M9", 20.520, 77.000],
  ["M9", 20.520, 81.000],
  ["M9", 31.320, 169.000],
  ["M9", 31.320, 173.000],
  ["M9", 31.320, 177.000],
  ["M9", 31.320, 181.000],
  ["M9", 25.920, 169.000],
  ["M9", 25.920, 173.000],
  ["M9", 25.920, 177.000],
  ["M9", 25.920, 181.000],
  ["M9", 20.520, 169.000],
  ["M9", 20.520, 173.000],
  ["M9", 20.520, 177.000],
  ["M9", 20.520, 181.000],
  ["M9", 31.320, 269.000],
  ["M9", 31.320, 273.000],
  ["M9", 31.320, 277.000],
  ["M9", 31.320, 281.000],
  ["M9", 25.920, 269.000],
  ["M9", 25.920, 273.000],
  ["M9", 25.920, 277.000],
  ["M9", 25.920, 281.000],
  ["M9", 20.520, 269.000],
  ["M9", 20.520, 273.000],
  ["M9", 20.520, 277.000],
  ["M9", 20.520, 281.000],
  ["M9", 79.920, 19.000],
  ["M9", 79.920, 23.000],
  ["M9", 79.920, 27.000],
  ["M9", 79.920, 31.000],
  ["M9", 74.520, 19.000],
  ["M9", 74.520, 23.000],
  ["M9", 74.520, 27.000],
  ["M9", 74.520, 31.000],
  ["M9", 69.120, 19.000],
  ["M9", 69.120, 23.000],
  ["M9", 69.120, 27.000],
  ["M9", 69.120, 31.000],
  ["M9", 79.920, 119.000],
  ["M9", 79.920, 123.000],
  ["M9", 79.920, 127.000],
  ["M9", 79.920, 131.000],
  ["M9", 74.520, 119.000],
  ["M9", 74.520, 123.000],
  ["M9", 74.520, 127.000],
  ["M9", 74.520, 131.000],
  ["M9", 69.120, 119.000],
  ["M9", 69.120, 123.000],
  ["M9", 69.120, 127.000],
  ["M9", 69.120, 131.000],
  ["M9", 79.920, 219.000],
  ["M9", 79.920, 223.000],
  ["M9", 79.920, 227.000],
  ["M9", 79.920, 231.000],
  ["M9", 74.520, 219.000],
  ["M9", 74.520, 223.000],
  ["M9", 74.520, 227.000],
  ["M9", 74.520, 231.000],
  ["M9", 69.120, 219.000],
  ["M9", 69.120, 223.000],
  ["M9", 69.120, 227.000],
  ["M9", 69.120, 231.000],
  ["M9", 128.520, 69.000],
  ["M9", 128.520, 73.000],
  ["M9", 128.520, 77.000],
  ["M9", 128.520, 81.000],
  ["M9", 123.120, 69.000],
  ["M9", 123.120, 73.000],
  ["M9", 123.120, 77.000],
  ["M9", 123.120, 81.000],
  ["M9", 117.720, 69.000],
  ["M9", 117.720, 73.000],
  ["M9", 117.720, 77.000],
  ["M9", 117.720, 81.000],
  ["M9", 128.520, 169.000],
  ["M9", 128.520, 173.000],
  ["M9", 128.520, 177.000],
  ["M9", 128.520, 181.000],
  ["M9", 123.120, 169.000],
  ["M9", 123.120, 173.000],
  ["M9", 123.120, 177.000],
  ["M9", 123.120, 181.000],
  ["M9", 117.720, 169.000],
  ["M9", 117.720, 173.000],
  ["M9", 117.720, 177.000],
  ["M9", 117.720, 181.000],
  ["M9", 128.520, 269.000],
  ["M9", 128.520, 273.000],
  ["M9", 128.520, 277.000],
  ["M9", 128.520, 281.000],
  ["M9", 123.120, 269.000],
  ["M9", 123.120, 273.000],
  ["M9", 123.120, 277.000],
  ["M9", 123.120, 281.000],
  ["M9", 117.720, 269.000],
  ["M9", 117.720, 273.000],
  ["M9", 117.720, 277.000],
  ["M9", 117.720, 281.000],
  ["M9", 182.520, 19.000],
  ["M9", 182.520, 23.000],
  ["M9", 182.520, 27.000],
  ["M9", 182.520, 31.000],
  ["M9", 177.120, 19.000],
  ["M9", 177.120, 23.000],
  ["M9", 177.120, 27.000],
  ["M9", 177.120, 31.000],
  ["M9", 171.720, 19.000],
  ["M9", 171.720, 23.000],
  ["M9", 171.720, 27.000],
  ["M9", 171.720, 31.000],
  ["M9", 182.520, 119.000],
  ["M9", 182.520, 123.000],
  ["M9", 182.520, 127.000],
  ["M9", 182.520, 131.000],
  ["M9", 177.120, 119.000],
  ["M9", 177.120, 123.000],
  ["M9", 177.120, 127.000],
  ["M9", 177.120, 131.000],
  ["M9", 171.720, 119.000],
  ["M9", 171.720, 123.000],
  ["M9", 171.720, 127.000],
  ["M9", 171.720, 131.000],
  ["M9", 182.520, 219.000],
  ["M9", 182.520, 223.000],
  ["M9", 182.520, 227.000],
  ["M9", 182.520, 231.000],
  ["M9", 177.120, 219.000],
  ["M9", 177.120, 223.000],
  ["M9", 177.120, 227.000],
  ["M9", 177.120, 231.000],
  ["M9", 171.720, 219.000],
  ["M9", 171.720, 223.000],
  ["M9", 171.720, 227.000],
  ["M9", 171.720, 231.000],
  ["M9", 231.120, 69.000],
  ["M9", 231.120, 73.000],
  ["M9", 231.120, 77.000],
  ["M9", 231.120, 81.000],
  ["M9", 225.720, 69.000],
  ["M9", 225.720, 73.000],
  ["M9", 225.720, 77.000],
  ["M9", 225.720, 81.000],
  ["M9", 220.320, 69.000],
  ["M9", 220.320, 73.000],
  ["M9", 220.320, 77.000],
  ["M9", 220.320, 81.000],
  ["M9", 231.120, 169.000],
  ["M9", 231.120, 173.000],
  ["M9", 231.120, 177.000],
  ["M9", 231.120, 181.000],
  ["M9", 225.720, 169.000],
  ["M9", 225.720, 173.000],
  ["M9", 225.720, 177.000],
  ["M9", 225.720, 181.000],
  ["M9", 220.320, 169.000],
  ["M9", 220.320, 173.000],
  ["M9", 220.320, 177.000],
  ["M9", 220.320, 181.000],
  ["M9", 231.120, 269.000],
  ["M9", 231.120, 273.000],
  ["M9", 231.120, 277.000],
  ["M9", 231.120, 281.000],
  ["M9", 225.720, 269.000],
  ["M9", 225.720, 273.000],
  ["M9", 225.720, 277.000],
  ["M9", 225.720, 281.000],
  ["M9", 220.320, 269.000],
  ["M9", 220.320, 273.000],
  ["M9", 220.320, 277.000],
  ["M9", 220.320, 281.000],
  ["M9", 279.720, 19.000],
  ["M9", 279.720, 23.000],
  ["M9", 279.720, 27.000],
  ["M9", 279.720, 31.000],
  ["M9", 274.320, 19.000],
  ["M9", 274.320, 23.000],
  ["M9", 274.320, 27.000],
  ["M9", 274.320, 31.000],
  ["M9", 268.920, 19.000],
  ["M9", 268.920, 23.000],
  ["M9", 268.920, 27.000],
  ["M9", 268.920, 31.000],
  ["M9", 279.720, 119.000],
  ["M9", 279.720, 123.000],
  ["M9", 279.720, 127.000],
  ["M9", 279.720, 131.000],
  ["M9", 274.320, 119.000],
  ["M9", 274.320, 123.000],
  ["M9", 274.320, 127.000],
  ["M9", 274.320, 131.000],
  ["M9", 268.920, 119.000],
  ["M9", 268.920, 123.000],
  ["M9", 268.920, 127.000],
  ["M9", 268.920, 131.000],
  ["M9", 279.720, 219.000],
  ["M9", 279.720, 223.000],
  ["M9", 279.720, 227.000],
  ["M9", 279.720, 231.000],
  ["M9", 274.320, 219.000],
  ["M9", 274.320, 223.000],
  ["M9", 274.320, 227.000],
  ["M9", 274.320, 231.000],
  ["M9", 268.920, 219.000],
  ["M9", 268.920, 223.000],
  ["M9", 268.920, 227.000],
  ["M9", 268.920, 231.000],
  ["M9", 328.320, 69.000],
  ["M9", 328.320, 73.000],
  ["M9", 328.320, 77.000],
  ["M9", 328.320, 81.000],
  ["M9", 322.920, 69.000],
  ["M9", 322.920, 73.000],
  ["M9", 322.920, 77.000],
  ["M9", 322.920, 81.000],
  ["M9", 317.520, 69.000],
  ["M9", 317.520, 73.000],
  ["M9", 317.520, 77.000],
  ["M9", 317.520, 81.000],
  ["M9", 328.320, 169.000],
  ["M9", 328.320, 173.000],
  ["M9", 328.320, 177.000],
  ["M9", 328.320, 181.000],
  ["M9", 322.920, 169.000],
  ["M9", 322.920, 173.000],
  ["M9", 322.920, 177.000],
  ["M9", 322.920, 181.000],
  ["M9", 317.520, 169.000],
  ["M9", 317.520, 173.000],
  ["M9", 317.520, 177.000],
  ["M9", 317.520, 181.000],
  ["M9", 328.320, 269.000],
  ["M9", 328.320, 273.000],
  ["M9", 328.320, 277.000],
  ["M9", 328.320, 281.000],
  ["M9", 322.920, 269.000],
  ["M9", 322.920, 273.000],
  ["M9", 322.920, 277.000],
  ["M9", 322.920, 281.000],
  ["M9", 317.520, 269.000],
  ["M9", 317.520, 273.000],
  ["M9", 317.520, 277.000],
  ["M9", 317.520, 281.000],
  ["M9", 382.320, 19.000],
  ["M9", 382.320, 23.000],
  ["M9", 382.320, 27.000],
  ["M9", 382.320, 31.000],
  ["M9", 376.920, 19.000],
  ["M9", 376.920, 23.000],
  ["M9", 376.920, 27.000],
  ["M9", 376.920, 31.000],
  ["M9", 371.520, 19.000],
  ["M9", 371.520, 23.000],
  ["M9", 371.520, 27.000],
  ["M9", 371.520, 31.000],
  ["M9", 382.320, 119.000],
  ["M9", 382.320, 123.000],
  ["M9", 382.320, 127.000],
  ["M9", 382.320, 131.000],
  ["M9", 376.920, 119.000],
  ["M9", 376.920, 123.000],
  ["M9", 376.920, 127.000],
  ["M9", 376.920, 131.000],
  ["M9", 371.520, 119.000],
  ["M9", 371.520, 123.000],
  ["M9", 371.520, 127.000],
  ["M9", 371.520, 131.000],
  ["M9", 382.320, 219.000],
  ["M9", 382.320, 223.000],
  ["M9", 382.320, 227.000],
  ["M9", 382.320, 231.000],
  ["M9", 376.920, 219.000],
  ["M9", 376.920, 223.000],
  ["M9", 376.920, 227.000],
  ["M9", 376.920, 231.000],
  ["M9", 371.520, 219.000],
  ["M9", 371.520, 223.000],
  ["M9", 371.520, 227.000],
  ["M9", 371.520, 231.000],
  ["M9", 430.920, 69.000],
  ["M9", 430.920, 73.000],
  ["M9", 430.920, 77.000],
  ["M9", 430.920, 81.000],
  ["M9", 425.520, 69.000],
  ["M9", 425.520, 73.000],
  ["M9", 425.520, 77.000],
  ["M9", 425.520, 81.000],
  ["M9", 420.120, 69.000],
  ["M9", 420.120, 73.000],
  ["M9", 420.120, 77.000],
  ["M9", 420.120, 81.000],
  ["M9", 430.920, 169.000],
  ["M9", 430.920, 173.000],
  ["M9", 430.920, 177.000],
  ["M9", 430.920, 181.000],
  ["M9", 425.520, 169.000],
  ["M9", 425.520, 173.000],
  ["M9", 425.520, 177.000],
  ["M9", 425.520, 181.000],
  ["M9", 420.120, 169.000],
  ["M9", 420.120, 173.000],
  ["M9", 420.120, 177.000],
  ["M9", 420.120, 181.000],
  ["M9", 430.920, 269.000],
  ["M9", 430.920, 273.000],
  ["M9", 430.920, 277.000],
  ["M9", 430.920, 281.000],
  ["M9", 425.520, 269.000],
  ["M9", 425.520, 273.000],
  ["M9", 425.520, 277.000],
  ["M9", 425.520, 281.000],
  ["M9", 420.120, 269.000],
  ["M9", 420.120, 273.000],
  ["M9", 420.120, 277.000],
  ["M9", 420.120, 281.000],
  ["M9", 479.520, 19.000],
  ["M9", 479.520, 23.000],
  ["M9", 479.520, 27.000],
  ["M9", 479.520, 31.000],
  ["M9", 474.120, 19.000],
  ["M9", 474.120, 23.000],
  ["M9", 474.120, 27.000],
  ["M9", 474.120, 31.000],
  ["M9", 468.720, 19.000],
  ["M9", 468.720, 23.000],
  ["M9", 468.720, 27.000],
  ["M9", 468.720, 31.000],
  ["M9", 479.520, 119.000],
  ["M9", 479.520, 123.000],
  ["M9", 479.520, 127.000],
  ["M9", 479.520, 131.000],
  ["M9", 474.120, 119.000],
  ["M9", 474.120, 123.000],
  ["M9", 474.120, 127.000],
  ["M9", 474.120, 131.000],
  ["M9", 468.720, 119.000],
  ["M9", 468.720, 123.000],
  ["M9", 468.720, 127.000],
  ["M9", 468.720, 131.000],
  ["M9", 479.520, 219.000],
  ["M9", 479.520, 223.000],
  ["M9", 479.520, 227.000],
  ["M9", 479.520, 231.000],
  ["M9", 474.120, 219.000],
  ["M9", 474.120, 223.000],
  ["M9", 474.120, 227.000],
  ["M9", 474.120, 231.000],
  ["M9", 468.720, 219.000],
  ["M9", 468.720, 223.000],
  ["M9", 468.720, 227.000],
  ["M9", 468.720, 231.000]
]
