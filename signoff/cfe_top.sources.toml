# ===========================================================================
# cfe_top.sources.toml : feed points written by flow/cfe_top/feed_points.py
# ===========================================================================

[power]
sources.VDD = [
    ["M7", 2.080, 21.843], ["M7", 6.400, 21.843], ["M7", 10.720, 21.843], ["M7", 15.040, 21.843],
    ["M7", 19.360, 21.843], ["M7", 23.680, 21.843], ["M7", 28.000, 21.843], ["M7", 32.320, 21.843],
    ["M7", 36.640, 21.843], ["M7", 40.960, 21.843], ["M7", 45.280, 21.843], ["M7", 49.600, 21.843],
    ["M7", 53.920, 21.843], ["M7", 58.240, 21.843], ["M7", 62.560, 21.843], ["M7", 66.880, 21.843],
    ["M7", 71.200, 21.843], ["M7", 75.520, 21.843], ["M7", 79.840, 21.843], ["M7", 84.160, 21.843],
    ["M7", 88.480, 21.843], ["M7", 92.800, 21.843], ["M7", 97.120, 21.843], ["M7", 101.440, 21.843],
    ["M7", 105.760, 21.843], ["M7", 110.080, 21.843], ["M7", 114.400, 21.843], ["M7", 118.720, 21.843],
    ["M7", 123.040, 21.843], ["M7", 127.360, 21.843], ["M7", 131.680, 21.843], ["M7", 136.000, 21.843],
    ["M7", 140.320, 21.843], ["M7", 144.640, 21.843], ["M7", 148.960, 21.843], ["M7", 153.280, 21.843],
    ["M7", 157.600, 21.843], ["M7", 161.920, 21.843], ["M7", 166.240, 21.843], ["M7", 170.560, 21.843],
    ["M7", 174.880, 21.843], ["M7", 179.200, 21.843], ["M7", 183.520, 21.843], ["M7", 187.840, 21.843],
    ["M7", 192.160, 21.843], ["M7", 196.480, 21.843], ["M7", 200.800, 21.843], ["M7", 205.120, 21.843],
    ["M7", 209.440, 21.843], ["M7", 213.760, 21.843], ["M7", 218.080, 21.843], ["M7", 222.400, 21.843],
    ["M7", 226.720, 21.843], ["M7", 231.040, 21.843], ["M7", 235.360, 21.843], ["M7", 239.680, 21.843],
    ["M7", 244.000, 21.843], ["M7", 248.320, 21.843], ["M7", 252.640, 21.843], ["M7", 256.960, 21.843],
    ["M7", 261.280, 21.843], ["M7", 265.600, 21.843], ["M7", 269.920, 21.843], ["M7", 274.240, 21.843],
    ["M7", 278.560, 21.843], ["M7", 282.880, 21.843], ["M7", 287.200, 21.843], ["M7", 291.520, 21.843],
    ["M7", 295.840, 21.843], ["M7", 300.160, 21.843], ["M7", 304.480, 21.843], ["M7", 308.800, 21.843],
    ["M7", 313.120, 21.843], ["M7", 317.440, 21.843], ["M7", 321.760, 21.843], ["M7", 326.080, 21.843],
    ["M7", 330.400, 21.843], ["M7", 334.720, 21.843], ["M7", 339.040, 21.843], ["M7", 343.360, 21.843],
    ["M7", 347.680, 21.843], ["M7", 352.000, 21.843], ["M7", 356.320, 21.843], ["M7", 360.640, 21.843],
    ["M7", 364.960, 21.843], ["M7", 369.280, 21.843], ["M7", 373.600, 21.843], ["M7", 377.920, 21.843],
    ["M7", 382.240, 21.843], ["M7", 386.560, 21.843], ["M7", 390.880, 21.843], ["M7", 395.200, 21.843],
    ["M7", 399.520, 21.843], ["M7", 403.840, 21.843], ["M7", 408.160, 21.843], ["M7", 412.480, 21.843],
    ["M7", 416.800, 21.843], ["M7", 421.120, 21.843], ["M7", 425.440, 21.843], ["M7", 429.760, 21.843],
    ["M7", 434.080, 21.843], ["M7", 438.400, 21.843], ["M7", 442.720, 21.843], ["M7", 447.040, 21.843],
    ["M7", 451.360, 21.843], ["M7", 455.680, 21.843], ["M7", 460.000, 21.843], ["M7", 464.320, 21.843],
    ["M7", 2.080, 65.529], ["M7", 6.400, 65.529], ["M7", 10.720, 65.529], ["M7", 15.040, 65.529],
    ["M7", 19.360, 65.529], ["M7", 23.680, 65.529], ["M7", 28.000, 65.529], ["M7", 32.320, 65.529],
    ["M7", 36.640, 65.529], ["M7", 40.960, 65.529], ["M7", 45.280, 65.529], ["M7", 49.600, 65.529],
    ["M7", 53.920, 65.529], ["M7", 58.240, 65.529], ["M7", 62.560, 65.529], ["M7", 66.880, 65.529],
    ["M7", 71.200, 65.529], ["M7", 75.520, 65.529], ["M7", 79.840, 65.529], ["M7", 84.160, 65.529],
    ["M7", 88.480, 65.529], ["M7", 92.800, 65.529], ["M7", 97.120, 65.529], ["M7", 101.440, 65.529],
    ["M7", 105.760, 65.529], ["M7", 110.080, 65.529], ["M7", 114.400, 65.529], ["M7", 118.720, 65.529],
    ["M7", 123.040, 65.529], ["M7", 127.360, 65.529], ["M7", 131.680, 65.529], ["M7", 136.000, 65.529],
    ["M7", 140.320, 65.529], ["M7", 144.640, 65.529], ["M7", 148.960, 65.529], ["M7", 153.280, 65.529],
    ["M7", 157.600, 65.529], ["M7", 161.920, 65.529], ["M7", 166.240, 65.529], ["M7", 170.560, 65.529],
    ["M7", 174.880, 65.529], ["M7", 179.200, 65.529], ["M7", 183.520, 65.529], ["M7", 187.840, 65.529],
    ["M7", 192.160, 65.529], ["M7", 196.480, 65.529], ["M7", 200.800, 65.529], ["M7", 205.120, 65.529],
    ["M7", 209.440, 65.529], ["M7", 213.760, 65.529], ["M7", 218.080, 65.529], ["M7", 222.400, 65.529],
    ["M7", 226.720, 65.529], ["M7", 231.040, 65.529], ["M7", 235.360, 65.529], ["M7", 239.680, 65.529],
    ["M7", 244.000, 65.529], ["M7", 248.320, 65.529], ["M7", 252.640, 65.529], ["M7", 256.960, 65.529],
    ["M7", 261.280, 65.529], ["M7", 265.600, 65.529], ["M7", 269.920, 65.529], ["M7", 274.240, 65.529],
    ["M7", 278.560, 65.529], ["M7", 282.880, 65.529], ["M7", 287.200, 65.529], ["M7", 291.520, 65.529],
    ["M7", 295.840, 65.529], ["M7", 300.160, 65.529], ["M7", 304.480, 65.529], ["M7", 308.800, 65.529],
    ["M7", 313.120, 65.529], ["M7", 317.440, 65.529], ["M7", 321.760, 65.529], ["M7", 326.080, 65.529],
    ["M7", 330.400, 65.529], ["M7", 334.720, 65.529], ["M7", 339.040, 65.529], ["M7", 343.360, 65.529],
    ["M7", 347.680, 65.529], ["M7", 352.000, 65.529], ["M7", 356.320, 65.529], ["M7", 360.640, 65.529],
    ["M7", 364.960, 65.529], ["M7", 369.280, 65.529], ["M7", 373.600, 65.529], ["M7", 377.920, 65.529],
    ["M7", 382.240, 65.529], ["M7", 386.560, 65.529], ["M7", 390.880, 65.529], ["M7", 395.200, 65.529],
    ["M7", 399.520, 65.529], ["M7", 403.840, 65.529], ["M7", 408.160, 65.529], ["M7", 412.480, 65.529],
    ["M7", 416.800, 65.529], ["M7", 421.120, 65.529], ["M7", 425.440, 65.529], ["M7", 429.760, 65.529],
    ["M7", 434.080, 65.529], ["M7", 438.400, 65.529], ["M7", 442.720, 65.529], ["M7", 447.040, 65.529],
    ["M7", 451.360, 65.529], ["M7", 455.680, 65.529], ["M7", 460.000, 65.529], ["M7", 464.320, 65.529],
    ["M7", 2.080, 109.215], ["M7", 6.400, 109.215], ["M7", 10.720, 109.215], ["M7", 15.040, 109.215],
    ["M7", 19.360, 109.215], ["M7", 23.680, 109.215], ["M7", 28.000, 109.215], ["M7", 32.320, 109.215],
    ["M7", 36.640, 109.215], ["M7", 40.960, 109.215], ["M7", 45.280, 109.215], ["M7", 49.600, 109.215],
    ["M7", 53.920, 109.215], ["M7", 58.240, 109.215], ["M7", 62.560, 109.215], ["M7", 66.880, 109.215],
    ["M7", 71.200, 109.215], ["M7", 75.520, 109.215], ["M7", 79.840, 109.215], ["M7", 84.160, 109.215],
    ["M7", 88.480, 109.215], ["M7", 92.800, 109.215], ["M7", 97.120, 109.215], ["M7", 101.440, 109.215],
    ["M7", 105.760, 109.215], ["M7", 110.080, 109.215], ["M7", 114.400, 109.215], ["M7", 118.720, 109.215],
    ["M7", 123.040, 109.215], ["M7", 127.360, 109.215], ["M7", 131.680, 109.215], ["M7", 136.000, 109.215],
    ["M7", 140.320, 109.215], ["M7", 144.640, 109.215], ["M7", 148.960, 109.215], ["M7", 153.280, 109.215],
    ["M7", 157.600, 109.215], ["M7", 161.920, 109.215], ["M7", 166.240, 109.215], ["M7", 170.560, 109.215],
    ["M7", 174.880, 109.215], ["M7", 179.200, 109.215], ["M7", 183.520, 109.215], ["M7", 187.840, 109.215],
    ["M7", 192.160, 109.215], ["M7", 196.480, 109.215], ["M7", 200.800, 109.215], ["M7", 205.120, 109.215],
    ["M7", 209.440, 109.215], ["M7", 213.760, 109.215], ["M7", 218.080, 109.215], ["M7", 222.400, 109.215],
    ["M7", 226.720, 109.215], ["M7", 231.040, 109.215], ["M7", 235.360, 109.215], ["M7", 239.680, 109.215],
    ["M7", 244.000, 109.215], ["M7", 248.320, 109.215], ["M7", 252.640, 109.215], ["M7", 256.960, 109.215],
    ["M7", 261.280, 109.215], ["M7", 265.600, 109.215], ["M7", 269.920, 109.215], ["M7", 274.240, 109.215],
    ["M7", 278.560, 109.215], ["M7", 282.880, 109.215], ["M7", 287.200, 109.215], ["M7", 291.520, 109.215],
    ["M7", 295.840, 109.215], ["M7", 300.160, 109.215], ["M7", 304.480, 109.215], ["M7", 308.800, 109.215],
    ["M7", 313.120, 109.215], ["M7", 317.440, 109.215], ["M7", 321.760, 109.215], ["M7", 326.080, 109.215],
    ["M7", 330.400, 109.215], ["M7", 334.720, 109.215], ["M7", 339.040, 109.215], ["M7", 343.360, 109.215],
    ["M7", 347.680, 109.215], ["M7", 352.000, 109.215], ["M7", 356.320, 109.215], ["M7", 360.640, 109.215],
    ["M7", 364.960, 109.215], ["M7", 369.280, 109.215], ["M7", 373.600, 109.215], ["M7", 377.920, 109.215],
    ["M7", 382.240, 109.215], ["M7", 386.560, 109.215], ["M7", 390.880, 109.215], ["M7", 395.200, 109.215],
    ["M7", 399.520, 109.215], ["M7", 403.840, 109.215], ["M7", 408.160, 109.215], ["M7", 412.480, 109.215],
    ["M7", 416.800, 109.215], ["M7", 421.120, 109.215], ["M7", 425.440, 109.215], ["M7", 429.760, 109.215],
    ["M7", 434.080, 109.215], ["M7", 438.400, 109.215], ["M7", 442.720, 109.215], ["M7", 447.040, 109.215],
    ["M7", 451.360, 109.215], ["M7", 455.680, 109.215], ["M7", 460.000, 109.215], ["M7", 464.320, 109.215],
    ["M7", 2.080, 152.901], ["M7", 6.400, 152.901], ["M7", 10.720, 152.901], ["M7", 15.040, 152.901],
    ["M7", 19.360, 152.901], ["M7", 23.680, 152.901], ["M7", 28.000, 152.901], ["M7", 32.320, 152.901],
    ["M7", 36.640, 152.901], ["M7", 40.960, 152.901], ["M7", 45.280, 152.901], ["M7", 49.600, 152.901],
    ["M7", 53.920, 152.901], ["M7", 58.240, 152.901], ["M7", 62.560, 152.901], ["M7", 66.880, 152.901],
    ["M7", 71.200, 152.901], ["M7", 75.520, 152.901], ["M7", 79.840, 152.901], ["M7", 84.160, 152.901],
    ["M7", 88.480, 152.901], ["M7", 92.800, 152.901], ["M7", 97.120, 152.901], ["M7", 101.440, 152.901],
    ["M7", 105.760, 152.901], ["M7", 110.080, 152.901], ["M7", 114.400, 152.901], ["M7", 118.720, 152.901],
    ["M7", 123.040, 152.901], ["M7", 127.360, 152.901], ["M7", 131.680, 152.901], ["M7", 136.000, 152.901],
    ["M7", 140.320, 152.901], ["M7", 144.640, 152.901], ["M7", 148.960, 152.901], ["M7", 153.280, 152.901],
    ["M7", 157.600, 152.901], ["M7", 161.920, 152.901], ["M7", 166.240, 152.901], ["M7", 170.560, 152.901],
    ["M7", 174.880, 152.901], ["M7", 179.200, 152.901], ["M7", 183.520, 152.901], ["M7", 187.840, 152.901],
    ["M7", 192.160, 152.901], ["M7", 196.480, 152.901], ["M7", 200.800, 152.901], ["M7", 205.120, 152.901],
    ["M7", 209.440, 152.901], ["M7", 213.760, 152.901], ["M7", 218.080, 152.901], ["M7", 222.400, 152.901],
    ["M7", 226.720, 152.901], ["M7", 231.040, 152.901], ["M7", 235.360, 152.901], ["M7", 239.680, 152.901],
    ["M7", 244.000, 152.901], ["M7", 248.320, 152.901], ["M7", 252.640, 152.901], ["M7", 256.960, 152.901],
    ["M7", 261.280, 152.901], ["M7", 265.600, 152.901], ["M7", 269.920, 152.901], ["M7", 274.240, 152.901],
    ["M7", 278.560, 152.901], ["M7", 282.880, 152.901], ["M7", 287.200, 152.901], ["M7", 291.520, 152.901],
    ["M7", 295.840, 152.901], ["M7", 300.160, 152.901], ["M7", 304.480, 152.901], ["M7", 308.800, 152.901],
    ["M7", 313.120, 152.901], ["M7", 317.440, 152.901], ["M7", 321.760, 152.901], ["M7", 326.080, 152.901],
    ["M7", 330.400, 152.901], ["M7", 334.720, 152.901], ["M7", 339.040, 152.901], ["M7", 343.360, 152.901],
    ["M7", 347.680, 152.901], ["M7", 352.000, 152.901], ["M7", 356.320, 152.901], ["M7", 360.640, 152.901],
    ["M7", 364.960, 152.901], ["M7", 369.280, 152.901], ["M7", 373.600, 152.901], ["M7", 377.920, 152.901],
    ["M7", 382.240, 152.901], ["M7", 386.560, 152.901], ["M7", 390.880, 152.901], ["M7", 395.200, 152.901],
    ["M7", 399.520, 152.901], ["M7", 403.840, 152.901], ["M7", 408.160, 152.901], ["M7", 412.480, 152.901],
    ["M7", 416.800, 152.901], ["M7", 421.120, 152.901], ["M7", 425.440, 152.901], ["M7", 429.760, 152.901],
    ["M7", 434.080, 152.901], ["M7", 438.400, 152.901], ["M7", 442.720, 152.901], ["M7", 447.040, 152.901],
    ["M7", 451.360, 152.901], ["M7", 455.680, 152.901], ["M7", 460.000, 152.901], ["M7", 464.320, 152.901],
    ["M7", 2.080, 196.587], ["M7", 6.400, 196.587], ["M7", 10.720, 196.587], ["M7", 15.040, 196.587],
    ["M7", 19.360, 196.587], ["M7", 23.680, 196.587], ["M7", 28.000, 196.587], ["M7", 32.320, 196.587],
    ["M7", 36.640, 196.587], ["M7", 40.960, 196.587], ["M7", 45.280, 196.587], ["M7", 49.600, 196.587],
    ["M7", 53.920, 196.587], ["M7", 58.240, 196.587], ["M7", 62.560, 196.587], ["M7", 66.880, 196.587],
    ["M7", 71.200, 196.587], ["M7", 75.520, 196.587], ["M7", 79.840, 196.587], ["M7", 84.160, 196.587],
    ["M7", 88.480, 196.587], ["M7", 92.800, 196.587], ["M7", 97.120, 196.587], ["M7", 101.440, 196.587],
    ["M7", 105.760, 196.587], ["M7", 110.080, 196.587], ["M7", 114.400, 196.587], ["M7", 118.720, 196.587],
    ["M7", 123.040, 196.587], ["M7", 127.360, 196.587], ["M7", 131.680, 196.587], ["M7", 136.000, 196.587],
    ["M7", 140.320, 196.587], ["M7", 144.640, 196.587], ["M7", 148.960, 196.587], ["M7", 153.280, 196.587],
    ["M7", 157.600, 196.587], ["M7", 161.920, 196.587], ["M7", 166.240, 196.587], ["M7", 170.560, 196.587],
    ["M7", 174.880, 196.587], ["M7", 179.200, 196.587], ["M7", 183.520, 196.587], ["M7", 187.840, 196.587],
    ["M7", 192.160, 196.587], ["M7", 196.480, 196.587], ["M7", 200.800, 196.587], ["M7", 205.120, 196.587],
    ["M7", 209.440, 196.587], ["M7", 213.760, 196.587], ["M7", 218.080, 196.587], ["M7", 222.400, 196.587],
    ["M7", 226.720, 196.587], ["M7", 231.040, 196.587], ["M7", 235.360, 196.587], ["M7", 239.680, 196.587],
    ["M7", 244.000, 196.587], ["M7", 248.320, 196.587], ["M7", 252.640, 196.587], ["M7", 256.960, 196.587],
    ["M7", 261.280, 196.587], ["M7", 265.600, 196.587], ["M7", 269.920, 196.587], ["M7", 274.240, 196.587],
    ["M7", 278.560, 196.587], ["M7", 282.880, 196.587], ["M7", 287.200, 196.587], ["M7", 291.520, 196.587],
    ["M7", 295.840, 196.587], ["M7", 300.160, 196.587], ["M7", 304.480, 196.587], ["M7", 308.800, 196.587],
    ["M7", 313.120, 196.587], ["M7", 317.440, 196.587], ["M7", 321.760, 196.587], ["M7", 326.080, 196.587],
    ["M7", 330.400, 196.587], ["M7", 334.720, 196.587], ["M7", 339.040, 196.587], ["M7", 343.360, 196.587],
    ["M7", 347.680, 196.587], ["M7", 352.000, 196.587], ["M7", 356.320, 196.587], ["M7", 360.640, 196.587],
    ["M7", 364.960, 196.587], ["M7", 369.280, 196.587], ["M7", 373.600, 196.587], ["M7", 377.920, 196.587],
    ["M7", 382.240, 196.587], ["M7", 386.560, 196.587], ["M7", 390.880, 196.587], ["M7", 395.200, 196.587],
    ["M7", 399.520, 196.587], ["M7", 403.840, 196.587], ["M7", 408.160, 196.587], ["M7", 412.480, 196.587],
    ["M7", 416.800, 196.587], ["M7", 421.120, 196.587], ["M7", 425.440, 196.587], ["M7", 429.760, 196.587],
    ["M7", 434.080, 196.587], ["M7", 438.400, 196.587], ["M7", 442.720, 196.587], ["M7", 447.040, 196.587],
    ["M7", 451.360, 196.587], ["M7", 455.680, 196.587], ["M7", 460.000, 196.587], ["M7", 464.320, 196.587],
]
sources.VSS = [
    ["M7", 4.240, 21.843], ["M7", 8.560, 21.843], ["M7", 12.880, 21.843], ["M7", 17.200, 21.843],
    ["M7", 21.520, 21.843], ["M7", 25.840, 21.843], ["M7", 30.160, 21.843], ["M7", 34.480, 21.843],
    ["M7", 38.800, 21.843], ["M7", 43.120, 21.843], ["M7", 47.440, 21.843], ["M7", 51.760, 21.843],
    ["M7", 56.080, 21.843], ["M7", 60.400, 21.843], ["M7", 64.720, 21.843], ["M7", 69.040, 21.843],
    ["M7", 73.360, 21.843], ["M7", 77.680, 21.843], ["M7", 82.000, 21.843], ["M7", 86.320, 21.843],
    ["M7", 90.640, 21.843], ["M7", 94.960, 21.843], ["M7", 99.280, 21.843], ["M7", 103.600, 21.843],
    ["M7", 107.920, 21.843], ["M7", 112.240, 21.843], ["M7", 116.560, 21.843], ["M7", 120.880, 21.843],
    ["M7", 125.200, 21.843], ["M7", 129.520, 21.843], ["M7", 133.840, 21.843], ["M7", 138.160, 21.843],
    ["M7", 142.480, 21.843], ["M7", 146.800, 21.843], ["M7", 151.120, 21.843], ["M7", 155.440, 21.843],
    ["M7", 159.760, 21.843], ["M7", 164.080, 21.843], ["M7", 168.400, 21.843], ["M7", 172.720, 21.843],
    ["M7", 177.040, 21.843], ["M7", 181.360, 21.843], ["M7", 185.680, 21.843], ["M7", 190.000, 21.843],
    ["M7", 194.320, 21.843], ["M7", 198.640, 21.843], ["M7", 202.960, 21.843], ["M7", 207.280, 21.843],
    ["M7", 211.600, 21.843], ["M7", 215.920, 21.843], ["M7", 220.240, 21.843], ["M7", 224.560, 21.843],
    ["M7", 228.880, 21.843], ["M7", 233.200, 21.843], ["M7", 237.520, 21.843], ["M7", 241.840, 21.843],
    ["M7", 246.160, 21.843], ["M7", 250.480, 21.843], ["M7", 254.800, 21.843], ["M7", 259.120, 21.843],
    ["M7", 263.440, 21.843], ["M7", 267.760, 21.843], ["M7", 272.080, 21.843], ["M7", 276.400, 21.843],
    ["M7", 280.720, 21.843], ["M7", 285.040, 21.843], ["M7", 289.360, 21.843], ["M7", 293.680, 21.843],
    ["M7", 298.000, 21.843], ["M7", 302.320, 21.843], ["M7", 306.640, 21.843], ["M7", 310.960, 21.843],
    ["M7", 315.280, 21.843], ["M7", 319.600, 21.843], ["M7", 323.920, 21.843], ["M7", 328.240, 21.843],
    ["M7", 332.560, 21.843], ["M7", 336.880, 21.843], ["M7", 341.200, 21.843], ["M7", 345.520, 21.843],
    ["M7", 349.840, 21.843], ["M7", 354.160, 21.843], ["M7", 358.480, 21.843], ["M7", 362.800, 21.843],
    ["M7", 367.120, 21.843], ["M7", 371.440, 21.843], ["M7", 375.760, 21.843], ["M7", 380.080, 21.843],
    ["M7", 384.400, 21.843], ["M7", 388.720, 21.843], ["M7", 393.040, 21.843], ["M7", 397.360, 21.843],
    ["M7", 401.680, 21.843], ["M7", 406.000, 21.843], ["M7", 410.320, 21.843], ["M7", 414.640, 21.843],
    ["M7", 418.960, 21.843], ["M7", 423.280, 21.843], ["M7", 427.600, 21.843], ["M7", 431.920, 21.843],
    ["M7", 436.240, 21.843], ["M7", 440.560, 21.843], ["M7", 444.880, 21.843], ["M7", 449.200, 21.843],
    ["M7", 453.520, 21.843], ["M7", 457.840, 21.843], ["M7", 462.160, 21.843], ["M7", 466.480, 21.843],
    ["M7", 4.240, 65.529], ["M7", 8.560, 65.529], ["M7", 12.880, 65.529], ["M7", 17.200, 65.529],
    ["M7", 21.520, 65.529], ["M7", 25.840, 65.529], ["M7", 30.160, 65.529], ["M7", 34.480, 65.529],
    ["M7", 38.800, 65.529], ["M7", 43.120, 65.529], ["M7", 47.440, 65.529], ["M7", 51.760, 65.529],
    ["M7", 56.080, 65.529], ["M7", 60.400, 65.529], ["M7", 64.720, 65.529], ["M7", 69.040, 65.529],
    ["M7", 73.360, 65.529], ["M7", 77.680, 65.529], ["M7", 82.000, 65.529], ["M7", 86.320, 65.529],
    ["M7", 90.640, 65.529], ["M7", 94.960, 65.529], ["M7", 99.280, 65.529], ["M7", 103.600, 65.529],
    ["M7", 107.920, 65.529], ["M7", 112.240, 65.529], ["M7", 116.560, 65.529], ["M7", 120.880, 65.529],
    ["M7", 125.200, 65.529], ["M7", 129.520, 65.529], ["M7", 133.840, 65.529], ["M7", 138.160, 65.529],
    ["M7", 142.480, 65.529], ["M7", 146.800, 65.529], ["M7", 151.120, 65.529], ["M7", 155.440, 65.529],
    ["M7", 159.760, 65.529], ["M7", 164.080, 65.529], ["M7", 168.400, 65.529], ["M7", 172.720, 65.529],
    ["M7", 177.040, 65.529], ["M7", 181.360, 65.529], ["M7", 185.680, 65.529], ["M7", 190.000, 65.529],
    ["M7", 194.320, 65.529], ["M7", 198.640, 65.529], ["M7", 202.960, 65.529], ["M7", 207.280, 65.529],
    ["M7", 211.600, 65.529], ["M7", 215.920, 65.529], ["M7", 220.240, 65.529], ["M7", 224.560, 65.529],
    ["M7", 228.880, 65.529], ["M7", 233.200, 65.529], ["M7", 237.520, 65.529], ["M7", 241.840, 65.529],
    ["M7", 246.160, 65.529], ["M7", 250.480, 65.529], ["M7", 254.800, 65.529], ["M7", 259.120, 65.529],
    ["M7", 263.440, 65.529], ["M7", 267.760, 65.529], ["M7", 272.080, 65.529], ["M7", 276.400, 65.529],
    ["M7", 280.720, 65.529], ["M7", 285.040, 65.529], ["M7", 289.360, 65.529], ["M7", 293.680, 65.529],
    ["M7", 298.000, 65.529], ["M7", 302.320, 65.529], ["M7", 306.640, 65.529], ["M7", 310.960, 65.529],
    ["M7", 315.280, 65.529], ["M7", 319.600, 65.529], ["M7", 323.920, 65.529], ["M7", 328.240, 65.529],
    ["M7", 332.560, 65.529], ["M7", 336.880, 65.529], ["M7", 341.200, 65.529], ["M7", 345.520, 65.529],
    ["M7", 349.840, 65.529], ["M7", 354.160, 65.529], ["M7", 358.480, 65.529], ["M7", 362.800, 65.529],
    ["M7", 367.120, 65.529], ["M7", 371.440, 65.529], ["M7", 375.760, 65.529], ["M7", 380.080, 65.529],
    ["M7", 384.400, 65.529], ["M7", 388.720, 65.529], ["M7", 393.040, 65.529], ["M7", 397.360, 65.529],
    ["M7", 401.680, 65.529], ["M7", 406.000, 65.529], ["M7", 410.320, 65.529], ["M7", 414.640, 65.529],
    ["M7", 418.960, 65.529], ["M7", 423.280, 65.529], ["M7", 427.600, 65.529], ["M7", 431.920, 65.529],
    ["M7", 436.240, 65.529], ["M7", 440.560, 65.529], ["M7", 444.880, 65.529], ["M7", 449.200, 65.529],
    ["M7", 453.520, 65.529], ["M7", 457.840, 65.529], ["M7", 462.160, 65.529], ["M7", 466.480, 65.529],
    ["M7", 4.240, 109.215], ["M7", 8.560, 109.215], ["M7", 12.880, 109.215], ["M7", 17.200, 109.215],
    ["M7", 21.520, 109.215], ["M7", 25.840, 109.215], ["M7", 30.160, 109.215], ["M7", 34.480, 109.215],
    ["M7", 38.800, 109.215], ["M7", 43.120, 109.215], ["M7", 47.440, 109.215], ["M7", 51.760, 109.215],
    ["M7", 56.080, 109.215], ["M7", 60.400, 109.215], ["M7", 64.720, 109.215], ["M7", 69.040, 109.215],
    ["M7", 73.360, 109.215], ["M7", 77.680, 109.215], ["M7", 82.000, 109.215], ["M7", 86.320, 109.215],
    ["M7", 90.640, 109.215], ["M7", 94.960, 109.215], ["M7", 99.280, 109.215], ["M7", 103.600, 109.215],
    ["M7", 107.920, 109.215], ["M7", 112.240, 109.215], ["M7", 116.560, 109.215], ["M7", 120.880, 109.215],
    ["M7", 125.200, 109.215], ["M7", 129.520, 109.215], ["M7", 133.840, 109.215], ["M7", 138.160, 109.215],
    ["M7", 142.480, 109.215], ["M7", 146.800, 109.215], ["M7", 151.120, 109.215], ["M7", 155.440, 109.215],
    ["M7", 159.760, 109.215], ["M7", 164.080, 109.215], ["M7", 168.400, 109.215], ["M7", 172.720, 109.215],
    ["M7", 177.040, 109.215], ["M7", 181.360, 109.215], ["M7", 185.680, 109.215], ["M7", 190.000, 109.215],
    ["M7", 194.320, 109.215], ["M7", 198.640, 109.215], ["M7", 202.960, 109.215], ["M7", 207.280, 109.215],
    ["M7", 211.600, 109.215], ["M7", 215.920, 109.215], ["M7", 220.240, 109.215], ["M7", 224.560, 109.215],
    ["M7", 228.880, 109.215], ["M7", 233.200, 109.215], ["M7", 237.520, 109.215], ["M7", 241.840, 109.215],
    ["M7", 246.160, 109.215], ["M7", 250.480, 109.215], ["M7", 254.800, 109.215], ["M7", 259.120, 109.215],
    ["M7", 263.440, 109.215], ["M7", 267.760, 109.215], ["M7", 272.080, 109.215], ["M7", 276.400, 109.215],
    ["M7", 280.720, 109.215], ["M7", 285.040, 109.215], ["M7", 289.360, 109.215], ["M7", 293.680, 109.215],
    ["M7", 298.000, 109.215], ["M7", 302.320, 109.215], ["M7", 306.640, 109.215], ["M7", 310.960, 109.215],
    ["M7", 315.280, 109.215], ["M7", 319.600, 109.215], ["M7", 323.920, 109.215], ["M7", 328.240, 109.215],
    ["M7", 332.560, 109.215], ["M7", 336.880, 109.215], ["M7", 341.200, 109.215], ["M7", 345.520, 109.215],
    ["M7", 349.840, 109.215], ["M7", 354.160, 109.215], ["M7", 358.480, 109.215], ["M7", 362.800, 109.215],
    ["M7", 367.120, 109.215], ["M7", 371.440, 109.215], ["M7", 375.760, 109.215], ["M7", 380.080, 109.215],
    ["M7", 384.400, 109.215], ["M7", 388.720, 109.215], ["M7", 393.040, 109.215], ["M7", 397.360, 109.215],
    ["M7", 401.680, 109.215], ["M7", 406.000, 109.215], ["M7", 410.320, 109.215], ["M7", 414.640, 109.215],
    ["M7", 418.960, 109.215], ["M7", 423.280, 109.215], ["M7", 427.600, 109.215], ["M7", 431.920, 109.215],
    ["M7", 436.240, 109.215], ["M7", 440.560, 109.215], ["M7", 444.880, 109.215], ["M7", 449.200, 109.215],
    ["M7", 453.520, 109.215], ["M7", 457.840, 109.215], ["M7", 462.160, 109.215], ["M7", 466.480, 109.215],
    ["M7", 4.240, 152.901], ["M7", 8.560, 152.901], ["M7", 12.880, 152.901], ["M7", 17.200, 152.901],
    ["M7", 21.520, 152.901], ["M7", 25.840, 152.901], ["M7", 30.160, 152.901], ["M7", 34.480, 152.901],
    ["M7", 38.800, 152.901], ["M7", 43.120, 152.901], ["M7", 47.440, 152.901], ["M7", 51.760, 152.901],
    ["M7", 56.080, 152.901], ["M7", 60.400, 152.901], ["M7", 64.720, 152.901], ["M7", 69.040, 152.901],
    ["M7", 73.360, 152.901], ["M7", 77.680, 152.901], ["M7", 82.000, 152.901], ["M7", 86.320, 152.901],
    ["M7", 90.640, 152.901], ["M7", 94.960, 152.901], ["M7", 99.280, 152.901], ["M7", 103.600, 152.901],
    ["M7", 107.920, 152.901], ["M7", 112.240, 152.901], ["M7", 116.560, 152.901], ["M7", 120.880, 152.901],
    ["M7", 125.200, 152.901], ["M7", 129.520, 152.901], ["M7", 133.840, 152.901], ["M7", 138.160, 152.901],
    ["M7", 142.480, 152.901], ["M7", 146.800, 152.901], ["M7", 151.120, 152.901], ["M7", 155.440, 152.901],
    ["M7", 159.760, 152.901], ["M7", 164.080, 152.901], ["M7", 168.400, 152.901], ["M7", 172.720, 152.901],
    ["M7", 177.040, 152.901], ["M7", 181.360, 152.901], ["M7", 185.680, 152.901], ["M7", 190.000, 152.901],
    ["M7", 194.320, 152.901], ["M7", 198.640, 152.901], ["M7", 202.960, 152.901], ["M7", 207.280, 152.901],
    ["M7", 211.600, 152.901], ["M7", 215.920, 152.901], ["M7", 220.240, 152.901], ["M7", 224.560, 152.901],
    ["M7", 228.880, 152.901], ["M7", 233.200, 152.901], ["M7", 237.520, 152.901], ["M7", 241.840, 152.901],
    ["M7", 246.160, 152.901], ["M7", 250.480, 152.901], ["M7", 254.800, 152.901], ["M7", 259.120, 152.901],
    ["M7", 263.440, 152.901], ["M7", 267.760, 152.901], ["M7", 272.080, 152.901], ["M7", 276.400, 152.901],
    ["M7", 280.720, 152.901], ["M7", 285.040, 152.901], ["M7", 289.360, 152.901], ["M7", 293.680, 152.901],
    ["M7", 298.000, 152.901], ["M7", 302.320, 152.901], ["M7", 306.640, 152.901], ["M7", 310.960, 152.901],
    ["M7", 315.280, 152.901], ["M7", 319.600, 152.901], ["M7", 323.920, 152.901], ["M7", 328.240, 152.901],
    ["M7", 332.560, 152.901], ["M7", 336.880, 152.901], ["M7", 341.200, 152.901], ["M7", 345.520, 152.901],
    ["M7", 349.840, 152.901], ["M7", 354.160, 152.901], ["M7", 358.480, 152.901], ["M7", 362.800, 152.901],
    ["M7", 367.120, 152.901], ["M7", 371.440, 152.901], ["M7", 375.760, 152.901], ["M7", 380.080, 152.901],
    ["M7", 384.400, 152.901], ["M7", 388.720, 152.901], ["M7", 393.040, 152.901], ["M7", 397.360, 152.901],
    ["M7", 401.680, 152.901], ["M7", 406.000, 152.901], ["M7", 410.320, 152.901], ["M7", 414.640, 152.901],
    ["M7", 418.960, 152.901], ["M7", 423.280, 152.901], ["M7", 427.600, 152.901], ["M7", 431.920, 152.901],
    ["M7", 436.240, 152.901], ["M7", 440.560, 152.901], ["M7", 444.880, 152.901], ["M7", 449.200, 152.901],
    ["M7", 453.520, 152.901], ["M7", 457.840, 152.901], ["M7", 462.160, 152.901], ["M7", 466.480, 152.901],
    ["M7", 4.240, 196.587], ["M7", 8.560, 196.587], ["M7", 12.880, 196.587], ["M7", 17.200, 196.587],
    ["M7", 21.520, 196.587], ["M7", 25.840, 196.587], ["M7", 30.160, 196.587], ["M7", 34.480, 196.587],
    ["M7", 38.800, 196.587], ["M7", 43.120, 196.587], ["M7", 47.440, 196.587], ["M7", 51.760, 196.587],
    ["M7", 56.080, 196.587], ["M7", 60.400, 196.587], ["M7", 64.720, 196.587], ["M7", 69.040, 196.587],
    ["M7", 73.360, 196.587], ["M7", 77.680, 196.587], ["M7", 82.000, 196.587], ["M7", 86.320, 196.587],
    ["M7", 90.640, 196.587], ["M7", 94.960, 196.587], ["M7", 99.280, 196.587], ["M7", 103.600, 196.587],
    ["M7", 107.920, 196.587], ["M7", 112.240, 196.587], ["M7", 116.560, 196.587], ["M7", 120.880, 196.587],
    ["M7", 125.200, 196.587], ["M7", 129.520, 196.587], ["M7", 133.840, 196.587], ["M7", 138.160, 196.587],
    ["M7", 142.480, 196.587], ["M7", 146.800, 196.587], ["M7", 151.120, 196.587], ["M7", 155.440, 196.587],
    ["M7", 159.760, 196.587], ["M7", 164.080, 196.587], ["M7", 168.400, 196.587], ["M7", 172.720, 196.587],
    ["M7", 177.040, 196.587], ["M7", 181.360, 196.587], ["M7", 185.680, 196.587], ["M7", 190.000, 196.587],
    ["M7", 194.320, 196.587], ["M7", 198.640, 196.587], ["M7", 202.960, 196.587], ["M7", 207.280, 196.587],
    ["M7", 211.600, 196.587], ["M7", 215.920, 196.587], ["M7", 220.240, 196.587], ["M7", 224.560, 196.587],
    ["M7", 228.880, 196.587], ["M7", 233.200, 196.587], ["M7", 237.520, 196.587], ["M7", 241.840, 196.587],
    ["M7", 246.160, 196.587], ["M7", 250.480, 196.587], ["M7", 254.800, 196.587], ["M7", 259.120, 196.587],
    ["M7", 263.440, 196.587], ["M7", 267.760, 196.587], ["M7", 272.080, 196.587], ["M7", 276.400, 196.587],
    ["M7", 280.720, 196.587], ["M7", 285.040, 196.587], ["M7", 289.360, 196.587], ["M7", 293.680, 196.587],
    ["M7", 298.000, 196.587], ["M7", 302.320, 196.587], ["M7", 306.640, 196.587], ["M7", 310.960, 196.587],
    ["M7", 315.280, 196.587], ["M7", 319.600, 196.587], ["M7", 323.920, 196.587], ["M7", 328.240, 196.587],
    ["M7", 332.560, 196.587], ["M7", 336.880, 196.587], ["M7", 341.200, 196.587], ["M7", 345.520, 196.587],
    ["M7", 349.840, 196.587], ["M7", 354.160, 196.587], ["M7", 358.480, 196.587], ["M7", 362.800, 196.587],
    ["M7", 367.120, 196.587], ["M7", 371.440, 196.587], ["M7", 375.760, 196.587], ["M7", 380.080, 196.587],
    ["M7", 384.400, 196.587], ["M7", 388.720, 196.587], ["M7", 393.040, 196.587], ["M7", 397.360, 196.587],
    ["M7", 401.680, 196.587], ["M7", 406.000, 196.587], ["M7", 410.320, 196.587], ["M7", 414.640, 196.587],
    ["M7", 418.960, 196.587], ["M7", 423.280, 196.587], ["M7", 427.600, 196.587], ["M7", 431.920, 196.587],
    ["M7", 436.240, 196.587], ["M7", 440.560, 196.587], ["M7", 444.880, 196.587], ["M7", 449.200, 196.587],
    ["M7", 453.520, 196.587], ["M7", 457.840, 196.587], ["M7", 462.160, 196.587], ["M7", 466.480, 196.587],
]
