# ===========================================================================
# cfe_top.sources.toml : feed points written by flow/cfe_top/feed_points.py
# ===========================================================================

[power]
sources.VDD = [
    ["M7", 2.080, 21.708], ["M7", 6.400, 21.708], ["M7", 10.720, 21.708], ["M7", 15.040, 21.708],
    ["M7", 19.360, 21.708], ["M7", 23.680, 21.708], ["M7", 28.000, 21.708], ["M7", 32.320, 21.708],
    ["M7", 36.640, 21.708], ["M7", 40.960, 21.708], ["M7", 45.280, 21.708], ["M7", 49.600, 21.708],
    ["M7", 53.920, 21.708], ["M7", 58.240, 21.708], ["M7", 62.560, 21.708], ["M7", 66.880, 21.708],
    ["M7", 71.200, 21.708], ["M7", 75.520, 21.708], ["M7", 79.840, 21.708], ["M7", 84.160, 21.708],
    ["M7", 88.480, 21.708], ["M7", 92.800, 21.708], ["M7", 97.120, 21.708], ["M7", 101.440, 21.708],
    ["M7", 105.760, 21.708], ["M7", 110.080, 21.708], ["M7", 114.400, 21.708], ["M7", 118.720, 21.708],
    ["M7", 123.040, 21.708], ["M7", 127.360, 21.708], ["M7", 131.680, 21.708], ["M7", 136.000, 21.708],
    ["M7", 140.320, 21.708], ["M7", 144.640, 21.708], ["M7", 148.960, 21.708], ["M7", 153.280, 21.708],
    ["M7", 157.600, 21.708], ["M7", 161.920, 21.708], ["M7", 166.240, 21.708], ["M7", 170.560, 21.708],
    ["M7", 174.880, 21.708], ["M7", 179.200, 21.708], ["M7", 183.520, 21.708], ["M7", 187.840, 21.708],
    ["M7", 192.160, 21.708], ["M7", 196.480, 21.708], ["M7", 200.800, 21.708], ["M7", 205.120, 21.708],
    ["M7", 209.440, 21.708], ["M7", 213.760, 21.708], ["M7", 218.080, 21.708], ["M7", 222.400, 21.708],
    ["M7", 226.720, 21.708], ["M7", 231.040, 21.708], ["M7", 235.360, 21.708], ["M7", 239.680, 21.708],
    ["M7", 244.000, 21.708], ["M7", 248.320, 21.708], ["M7", 252.640, 21.708], ["M7", 256.960, 21.708],
    ["M7", 261.280, 21.708], ["M7", 265.600, 21.708], ["M7", 269.920, 21.708], ["M7", 274.240, 21.708],
    ["M7", 278.560, 21.708], ["M7", 282.880, 21.708], ["M7", 287.200, 21.708], ["M7", 291.520, 21.708],
    ["M7", 295.840, 21.708], ["M7", 300.160, 21.708], ["M7", 304.480, 21.708], ["M7", 308.800, 21.708],
    ["M7", 313.120, 21.708], ["M7", 317.440, 21.708], ["M7", 321.760, 21.708], ["M7", 326.080, 21.708],
    ["M7", 330.400, 21.708], ["M7", 334.720, 21.708], ["M7", 339.040, 21.708], ["M7", 343.360, 21.708],
    ["M7", 347.680, 21.708], ["M7", 352.000, 21.708], ["M7", 356.320, 21.708], ["M7", 360.640, 21.708],
    ["M7", 364.960, 21.708], ["M7", 369.280, 21.708], ["M7", 373.600, 21.708], ["M7", 377.920, 21.708],
    ["M7", 382.240, 21.708], ["M7", 386.560, 21.708], ["M7", 390.880, 21.708], ["M7", 395.200, 21.708],
    ["M7", 399.520, 21.708], ["M7", 403.840, 21.708], ["M7", 408.160, 21.708], ["M7", 412.480, 21.708],
    ["M7", 416.800, 21.708], ["M7", 421.120, 21.708], ["M7", 425.440, 21.708], ["M7", 429.760, 21.708],
    ["M7", 434.080, 21.708], ["M7", 438.400, 21.708], ["M7", 442.720, 21.708], ["M7", 447.040, 21.708],
    ["M7", 451.360, 21.708], ["M7", 455.680, 21.708], ["M7", 460.000, 21.708], ["M7", 2.080, 65.124],
    ["M7", 6.400, 65.124], ["M7", 10.720, 65.124], ["M7", 15.040, 65.124], ["M7", 19.360, 65.124],
    ["M7", 23.680, 65.124], ["M7", 28.000, 65.124], ["M7", 32.320, 65.124], ["M7", 36.640, 65.124],
    ["M7", 40.960, 65.124], ["M7", 45.280, 65.124], ["M7", 49.600, 65.124], ["M7", 53.920, 65.124],
    ["M7", 58.240, 65.124], ["M7", 62.560, 65.124], ["M7", 66.880, 65.124], ["M7", 71.200, 65.124],
    ["M7", 75.520, 65.124], ["M7", 79.840, 65.124], ["M7", 84.160, 65.124], ["M7", 88.480, 65.124],
    ["M7", 92.800, 65.124], ["M7", 97.120, 65.124], ["M7", 101.440, 65.124], ["M7", 105.760, 65.124],
    ["M7", 110.080, 65.124], ["M7", 114.400, 65.124], ["M7", 118.720, 65.124], ["M7", 123.040, 65.124],
    ["M7", 127.360, 65.124], ["M7", 131.680, 65.124], ["M7", 136.000, 65.124], ["M7", 140.320, 65.124],
    ["M7", 144.640, 65.124], ["M7", 148.960, 65.124], ["M7", 153.280, 65.124], ["M7", 157.600, 65.124],
    ["M7", 161.920, 65.124], ["M7", 166.240, 65.124], ["M7", 170.560, 65.124], ["M7", 174.880, 65.124],
    ["M7", 179.200, 65.124], ["M7", 183.520, 65.124], ["M7", 187.840, 65.124], ["M7", 192.160, 65.124],
    ["M7", 196.480, 65.124], ["M7", 200.800, 65.124], ["M7", 205.120, 65.124], ["M7", 209.440, 65.124],
    ["M7", 213.760, 65.124], ["M7", 218.080, 65.124], ["M7", 222.400, 65.124], ["M7", 226.720, 65.124],
    ["M7", 231.040, 65.124], ["M7", 235.360, 65.124], ["M7", 239.680, 65.124], ["M7", 244.000, 65.124],
    ["M7", 248.320, 65.124], ["M7", 252.640, 65.124], ["M7", 256.960, 65.124], ["M7", 261.280, 65.124],
    ["M7", 265.600, 65.124], ["M7", 269.920, 65.124], ["M7", 274.240, 65.124], ["M7", 278.560, 65.124],
    ["M7", 282.880, 65.124], ["M7", 287.200, 65.124], ["M7", 291.520, 65.124], ["M7", 295.840, 65.124],
    ["M7", 300.160, 65.124], ["M7", 304.480, 65.124], ["M7", 308.800, 65.124], ["M7", 313.120, 65.124],
    ["M7", 317.440, 65.124], ["M7", 321.760, 65.124], ["M7", 326.080, 65.124], ["M7", 330.400, 65.124],
    ["M7", 334.720, 65.124], ["M7", 339.040, 65.124], ["M7", 343.360, 65.124], ["M7", 347.680, 65.124],
    ["M7", 352.000, 65.124], ["M7", 356.320, 65.124], ["M7", 360.640, 65.124], ["M7", 364.960, 65.124],
    ["M7", 369.280, 65.124], ["M7", 373.600, 65.124], ["M7", 377.920, 65.124], ["M7", 382.240, 65.124],
    ["M7", 386.560, 65.124], ["M7", 390.880, 65.124], ["M7", 395.200, 65.124], ["M7", 399.520, 65.124],
    ["M7", 403.840, 65.124], ["M7", 408.160, 65.124], ["M7", 412.480, 65.124], ["M7", 416.800, 65.124],
    ["M7", 421.120, 65.124], ["M7", 425.440, 65.124], ["M7", 429.760, 65.124], ["M7", 434.080, 65.124],
    ["M7", 438.400, 65.124], ["M7", 442.720, 65.124], ["M7", 447.040, 65.124], ["M7", 451.360, 65.124],
    ["M7", 455.680, 65.124], ["M7", 460.000, 65.124], ["M7", 2.080, 108.540], ["M7", 6.400, 108.540],
    ["M7", 10.720, 108.540], ["M7", 15.040, 108.540], ["M7", 19.360, 108.540], ["M7", 23.680, 108.540],
    ["M7", 28.000, 108.540], ["M7", 32.320, 108.540], ["M7", 36.640, 108.540], ["M7", 40.960, 108.540],
    ["M7", 45.280, 108.540], ["M7", 49.600, 108.540], ["M7", 53.920, 108.540], ["M7", 58.240, 108.540],
    ["M7", 62.560, 108.540], ["M7", 66.880, 108.540], ["M7", 71.200, 108.540], ["M7", 75.520, 108.540],
    ["M7", 79.840, 108.540], ["M7", 84.160, 108.540], ["M7", 88.480, 108.540], ["M7", 92.800, 108.540],
    ["M7", 97.120, 108.540], ["M7", 101.440, 108.540], ["M7", 105.760, 108.540], ["M7", 110.080, 108.540],
    ["M7", 114.400, 108.540], ["M7", 118.720, 108.540], ["M7", 123.040, 108.540], ["M7", 127.360, 108.540],
    ["M7", 131.680, 108.540], ["M7", 136.000, 108.540], ["M7", 140.320, 108.540], ["M7", 144.640, 108.540],
    ["M7", 148.960, 108.540], ["M7", 153.280, 108.540], ["M7", 157.600, 108.540], ["M7", 161.920, 108.540],
    ["M7", 166.240, 108.540], ["M7", 170.560, 108.540], ["M7", 174.880, 108.540], ["M7", 179.200, 108.540],
    ["M7", 183.520, 108.540], ["M7", 187.840, 108.540], ["M7", 192.160, 108.540], ["M7", 196.480, 108.540],
    ["M7", 200.800, 108.540], ["M7", 205.120, 108.540], ["M7", 209.440, 108.540], ["M7", 213.760, 108.540],
    ["M7", 218.080, 108.540], ["M7", 222.400, 108.540], ["M7", 226.720, 108.540], ["M7", 231.040, 108.540],
    ["M7", 235.360, 108.540], ["M7", 239.680, 108.540], ["M7", 244.000, 108.540], ["M7", 248.320, 108.540],
    ["M7", 252.640, 108.540], ["M7", 256.960, 108.540], ["M7", 261.280, 108.540], ["M7", 265.600, 108.540],
    ["M7", 269.920, 108.540], ["M7", 274.240, 108.540], ["M7", 278.560, 108.540], ["M7", 282.880, 108.540],
    ["M7", 287.200, 108.540], ["M7", 291.520, 108.540], ["M7", 295.840, 108.540], ["M7", 300.160, 108.540],
    ["M7", 304.480, 108.540], ["M7", 308.800, 108.540], ["M7", 313.120, 108.540], ["M7", 317.440, 108.540],
    ["M7", 321.760, 108.540], ["M7", 326.080, 108.540], ["M7", 330.400, 108.540], ["M7", 334.720, 108.540],
    ["M7", 339.040, 108.540], ["M7", 343.360, 108.540], ["M7", 347.680, 108.540], ["M7", 352.000, 108.540],
    ["M7", 356.320, 108.540], ["M7", 360.640, 108.540], ["M7", 364.960, 108.540], ["M7", 369.280, 108.540],
    ["M7", 373.600, 108.540], ["M7", 377.920, 108.540], ["M7", 382.240, 108.540], ["M7", 386.560, 108.540],
    ["M7", 390.880, 108.540], ["M7", 395.200, 108.540], ["M7", 399.520, 108.540], ["M7", 403.840, 108.540],
    ["M7", 408.160, 108.540], ["M7", 412.480, 108.540], ["M7", 416.800, 108.540], ["M7", 421.120, 108.540],
    ["M7", 425.440, 108.540], ["M7", 429.760, 108.540], ["M7", 434.080, 108.540], ["M7", 438.400, 108.540],
    ["M7", 442.720, 108.540], ["M7", 447.040, 108.540], ["M7", 451.360, 108.540], ["M7", 455.680, 108.540],
    ["M7", 460.000, 108.540], ["M7", 2.080, 151.956], ["M7", 6.400, 151.956], ["M7", 10.720, 151.956],
    ["M7", 15.040, 151.956], ["M7", 19.360, 151.956], ["M7", 23.680, 151.956], ["M7", 28.000, 151.956],
    ["M7", 32.320, 151.956], ["M7", 36.640, 151.956], ["M7", 40.960, 151.956], ["M7", 45.280, 151.956],
    ["M7", 49.600, 151.956], ["M7", 53.920, 151.956], ["M7", 58.240, 151.956], ["M7", 62.560, 151.956],
    ["M7", 66.880, 151.956], ["M7", 71.200, 151.956], ["M7", 75.520, 151.956], ["M7", 79.840, 151.956],
    ["M7", 84.160, 151.956], ["M7", 88.480, 151.956], ["M7", 92.800, 151.956], ["M7", 97.120, 151.956],
    ["M7", 101.440, 151.956], ["M7", 105.760, 151.956], ["M7", 110.080, 151.956], ["M7", 114.400, 151.956],
    ["M7", 118.720, 151.956], ["M7", 123.040, 151.956], ["M7", 127.360, 151.956], ["M7", 131.680, 151.956],
    ["M7", 136.000, 151.956], ["M7", 140.320, 151.956], ["M7", 144.640, 151.956], ["M7", 148.960, 151.956],
    ["M7", 153.280, 151.956], ["M7", 157.600, 151.956], ["M7", 161.920, 151.956], ["M7", 166.240, 151.956],
    ["M7", 170.560, 151.956], ["M7", 174.880, 151.956], ["M7", 179.200, 151.956], ["M7", 183.520, 151.956],
    ["M7", 187.840, 151.956], ["M7", 192.160, 151.956], ["M7", 196.480, 151.956], ["M7", 200.800, 151.956],
    ["M7", 205.120, 151.956], ["M7", 209.440, 151.956], ["M7", 213.760, 151.956], ["M7", 218.080, 151.956],
    ["M7", 222.400, 151.956], ["M7", 226.720, 151.956], ["M7", 231.040, 151.956], ["M7", 235.360, 151.956],
    ["M7", 239.680, 151.956], ["M7", 244.000, 151.956], ["M7", 248.320, 151.956], ["M7", 252.640, 151.956],
    ["M7", 256.960, 151.956], ["M7", 261.280, 151.956], ["M7", 265.600, 151.956], ["M7", 269.920, 151.956],
    ["M7", 274.240, 151.956], ["M7", 278.560, 151.956], ["M7", 282.880, 151.956], ["M7", 287.200, 151.956],
    ["M7", 291.520, 151.956], ["M7", 295.840, 151.956], ["M7", 300.160, 151.956], ["M7", 304.480, 151.956],
    ["M7", 308.800, 151.956], ["M7", 313.120, 151.956], ["M7", 317.440, 151.956], ["M7", 321.760, 151.956],
    ["M7", 326.080, 151.956], ["M7", 330.400, 151.956], ["M7", 334.720, 151.956], ["M7", 339.040, 151.956],
    ["M7", 343.360, 151.956], ["M7", 347.680, 151.956], ["M7", 352.000, 151.956], ["M7", 356.320, 151.956],
    ["M7", 360.640, 151.956], ["M7", 364.960, 151.956], ["M7", 369.280, 151.956], ["M7", 373.600, 151.956],
    ["M7", 377.920, 151.956], ["M7", 382.240, 151.956], ["M7", 386.560, 151.956], ["M7", 390.880, 151.956],
    ["M7", 395.200, 151.956], ["M7", 399.520, 151.956], ["M7", 403.840, 151.956], ["M7", 408.160, 151.956],
    ["M7", 412.480, 151.956], ["M7", 416.800, 151.956], ["M7", 421.120, 151.956], ["M7", 425.440, 151.956],
    ["M7", 429.760, 151.956], ["M7", 434.080, 151.956], ["M7", 438.400, 151.956], ["M7", 442.720, 151.956],
    ["M7", 447.040, 151.956], ["M7", 451.360, 151.956], ["M7", 455.680, 151.956], ["M7", 460.000, 151.956],
    ["M7", 2.080, 195.372], ["M7", 6.400, 195.372], ["M7", 10.720, 195.372], ["M7", 15.040, 195.372],
    ["M7", 19.360, 195.372], ["M7", 23.680, 195.372], ["M7", 28.000, 195.372], ["M7", 32.320, 195.372],
    ["M7", 36.640, 195.372], ["M7", 40.960, 195.372], ["M7", 45.280, 195.372], ["M7", 49.600, 195.372],
    ["M7", 53.920, 195.372], ["M7", 58.240, 195.372], ["M7", 62.560, 195.372], ["M7", 66.880, 195.372],
    ["M7", 71.200, 195.372], ["M7", 75.520, 195.372], ["M7", 79.840, 195.372], ["M7", 84.160, 195.372],
    ["M7", 88.480, 195.372], ["M7", 92.800, 195.372], ["M7", 97.120, 195.372], ["M7", 101.440, 195.372],
    ["M7", 105.760, 195.372], ["M7", 110.080, 195.372], ["M7", 114.400, 195.372], ["M7", 118.720, 195.372],
    ["M7", 123.040, 195.372], ["M7", 127.360, 195.372], ["M7", 131.680, 195.372], ["M7", 136.000, 195.372],
    ["M7", 140.320, 195.372], ["M7", 144.640, 195.372], ["M7", 148.960, 195.372], ["M7", 153.280, 195.372],
    ["M7", 157.600, 195.372], ["M7", 161.920, 195.372], ["M7", 166.240, 195.372], ["M7", 170.560, 195.372],
    ["M7", 174.880, 195.372], ["M7", 179.200, 195.372], ["M7", 183.520, 195.372], ["M7", 187.840, 195.372],
    ["M7", 192.160, 195.372], ["M7", 196.480, 195.372], ["M7", 200.800, 195.372], ["M7", 205.120, 195.372],
    ["M7", 209.440, 195.372], ["M7", 213.760, 195.372], ["M7", 218.080, 195.372], ["M7", 222.400, 195.372],
    ["M7", 226.720, 195.372], ["M7", 231.040, 195.372], ["M7", 235.360, 195.372], ["M7", 239.680, 195.372],
    ["M7", 244.000, 195.372], ["M7", 248.320, 195.372], ["M7", 252.640, 195.372], ["M7", 256.960, 195.372],
    ["M7", 261.280, 195.372], ["M7", 265.600, 195.372], ["M7", 269.920, 195.372], ["M7", 274.240, 195.372],
    ["M7", 278.560, 195.372], ["M7", 282.880, 195.372], ["M7", 287.200, 195.372], ["M7", 291.520, 195.372],
    ["M7", 295.840, 195.372], ["M7", 300.160, 195.372], ["M7", 304.480, 195.372], ["M7", 308.800, 195.372],
    ["M7", 313.120, 195.372], ["M7", 317.440, 195.372], ["M7", 321.760, 195.372], ["M7", 326.080, 195.372],
    ["M7", 330.400, 195.372], ["M7", 334.720, 195.372], ["M7", 339.040, 195.372], ["M7", 343.360, 195.372],
    ["M7", 347.680, 195.372], ["M7", 352.000, 195.372], ["M7", 356.320, 195.372], ["M7", 360.640, 195.372],
    ["M7", 364.960, 195.372], ["M7", 369.280, 195.372], ["M7", 373.600, 195.372], ["M7", 377.920, 195.372],
    ["M7", 382.240, 195.372], ["M7", 386.560, 195.372], ["M7", 390.880, 195.372], ["M7", 395.200, 195.372],
    ["M7", 399.520, 195.372], ["M7", 403.840, 195.372], ["M7", 408.160, 195.372], ["M7", 412.480, 195.372],
    ["M7", 416.800, 195.372], ["M7", 421.120, 195.372], ["M7", 425.440, 195.372], ["M7", 429.760, 195.372],
    ["M7", 434.080, 195.372], ["M7", 438.400, 195.372], ["M7", 442.720, 195.372], ["M7", 447.040, 195.372],
    ["M7", 451.360, 195.372], ["M7", 455.680, 195.372], ["M7", 460.000, 195.372],
]
sources.VSS = [
    ["M7", 4.240, 21.708], ["M7", 8.560, 21.708], ["M7", 12.880, 21.708], ["M7", 17.200, 21.708],
    ["M7", 21.520, 21.708], ["M7", 25.840, 21.708], ["M7", 30.160, 21.708], ["M7", 34.480, 21.708],
    ["M7", 38.800, 21.708], ["M7", 43.120, 21.708], ["M7", 47.440, 21.708], ["M7", 51.760, 21.708],
    ["M7", 56.080, 21.708], ["M7", 60.400, 21.708], ["M7", 64.720, 21.708], ["M7", 69.040, 21.708],
    ["M7", 73.360, 21.708], ["M7", 77.680, 21.708], ["M7", 82.000, 21.708], ["M7", 86.320, 21.708],
    ["M7", 90.640, 21.708], ["M7", 94.960, 21.708], ["M7", 99.280, 21.708], ["M7", 103.600, 21.708],
    ["M7", 107.920, 21.708], ["M7", 112.240, 21.708], ["M7", 116.560, 21.708], ["M7", 120.880, 21.708],
    ["M7", 125.200, 21.708], ["M7", 129.520, 21.708], ["M7", 133.840, 21.708], ["M7", 138.160, 21.708],
    ["M7", 142.480, 21.708], ["M7", 146.800, 21.708], ["M7", 151.120, 21.708], ["M7", 155.440, 21.708],
    ["M7", 159.760, 21.708], ["M7", 164.080, 21.708], ["M7", 168.400, 21.708], ["M7", 172.720, 21.708],
    ["M7", 177.040, 21.708], ["M7", 181.360, 21.708], ["M7", 185.680, 21.708], ["M7", 190.000, 21.708],
    ["M7", 194.320, 21.708], ["M7", 198.640, 21.708], ["M7", 202.960, 21.708], ["M7", 207.280, 21.708],
    ["M7", 211.600, 21.708], ["M7", 215.920, 21.708], ["M7", 220.240, 21.708], ["M7", 224.560, 21.708],
    ["M7", 228.880, 21.708], ["M7", 233.200, 21.708], ["M7", 237.520, 21.708], ["M7", 241.840, 21.708],
    ["M7", 246.160, 21.708], ["M7", 250.480, 21.708], ["M7", 254.800, 21.708], ["M7", 259.120, 21.708],
    ["M7", 263.440, 21.708], ["M7", 267.760, 21.708], ["M7", 272.080, 21.708], ["M7", 276.400, 21.708],
    ["M7", 280.720, 21.708], ["M7", 285.040, 21.708], ["M7", 289.360, 21.708], ["M7", 293.680, 21.708],
    ["M7", 298.000, 21.708], ["M7", 302.320, 21.708], ["M7", 306.640, 21.708], ["M7", 310.960, 21.708],
    ["M7", 315.280, 21.708], ["M7", 319.600, 21.708], ["M7", 323.920, 21.708], ["M7", 328.240, 21.708],
    ["M7", 332.560, 21.708], ["M7", 336.880, 21.708], ["M7", 341.200, 21.708], ["M7", 345.520, 21.708],
    ["M7", 349.840, 21.708], ["M7", 354.160, 21.708], ["M7", 358.480, 21.708], ["M7", 362.800, 21.708],
    ["M7", 367.120, 21.708], ["M7", 371.440, 21.708], ["M7", 375.760, 21.708], ["M7", 380.080, 21.708],
    ["M7", 384.400, 21.708], ["M7", 388.720, 21.708], ["M7", 393.040, 21.708], ["M7", 397.360, 21.708],
    ["M7", 401.680, 21.708], ["M7", 406.000, 21.708], ["M7", 410.320, 21.708], ["M7", 414.640, 21.708],
    ["M7", 418.960, 21.708], ["M7", 423.280, 21.708], ["M7", 427.600, 21.708], ["M7", 431.920, 21.708],
    ["M7", 436.240, 21.708], ["M7", 440.560, 21.708], ["M7", 444.880, 21.708], ["M7", 449.200, 21.708],
    ["M7", 453.520, 21.708], ["M7", 457.840, 21.708], ["M7", 462.160, 21.708], ["M7", 4.240, 65.124],
    ["M7", 8.560, 65.124], ["M7", 12.880, 65.124], ["M7", 17.200, 65.124], ["M7", 21.520, 65.124],
    ["M7", 25.840, 65.124], ["M7", 30.160, 65.124], ["M7", 34.480, 65.124], ["M7", 38.800, 65.124],
    ["M7", 43.120, 65.124], ["M7", 47.440, 65.124], ["M7", 51.760, 65.124], ["M7", 56.080, 65.124],
    ["M7", 60.400, 65.124], ["M7", 64.720, 65.124], ["M7", 69.040, 65.124], ["M7", 73.360, 65.124],
    ["M7", 77.680, 65.124], ["M7", 82.000, 65.124], ["M7", 86.320, 65.124], ["M7", 90.640, 65.124],
    ["M7", 94.960, 65.124], ["M7", 99.280, 65.124], ["M7", 103.600, 65.124], ["M7", 107.920, 65.124],
    ["M7", 112.240, 65.124], ["M7", 116.560, 65.124], ["M7", 120.880, 65.124], ["M7", 125.200, 65.124],
    ["M7", 129.520, 65.124], ["M7", 133.840, 65.124], ["M7", 138.160, 65.124], ["M7", 142.480, 65.124],
    ["M7", 146.800, 65.124], ["M7", 151.120, 65.124], ["M7", 155.440, 65.124], ["M7", 159.760, 65.124],
    ["M7", 164.080, 65.124], ["M7", 168.400, 65.124], ["M7", 172.720, 65.124], ["M7", 177.040, 65.124],
    ["M7", 181.360, 65.124], ["M7", 185.680, 65.124], ["M7", 190.000, 65.124], ["M7", 194.320, 65.124],
    ["M7", 198.640, 65.124], ["M7", 202.960, 65.124], ["M7", 207.280, 65.124], ["M7", 211.600, 65.124],
    ["M7", 215.920, 65.124], ["M7", 220.240, 65.124], ["M7", 224.560, 65.124], ["M7", 228.880, 65.124],
    ["M7", 233.200, 65.124], ["M7", 237.520, 65.124], ["M7", 241.840, 65.124], ["M7", 246.160, 65.124],
    ["M7", 250.480, 65.124], ["M7", 254.800, 65.124], ["M7", 259.120, 65.124], ["M7", 263.440, 65.124],
    ["M7", 267.760, 65.124], ["M7", 272.080, 65.124], ["M7", 276.400, 65.124], ["M7", 280.720, 65.124],
    ["M7", 285.040, 65.124], ["M7", 289.360, 65.124], ["M7", 293.680, 65.124], ["M7", 298.000, 65.124],
    ["M7", 302.320, 65.124], ["M7", 306.640, 65.124], ["M7", 310.960, 65.124], ["M7", 315.280, 65.124],
    ["M7", 319.600, 65.124], ["M7", 323.920, 65.124], ["M7", 328.240, 65.124], ["M7", 332.560, 65.124],
    ["M7", 336.880, 65.124], ["M7", 341.200, 65.124], ["M7", 345.520, 65.124], ["M7", 349.840, 65.124],
    ["M7", 354.160, 65.124], ["M7", 358.480, 65.124], ["M7", 362.800, 65.124], ["M7", 367.120, 65.124],
    ["M7", 371.440, 65.124], ["M7", 375.760, 65.124], ["M7", 380.080, 65.124], ["M7", 384.400, 65.124],
    ["M7", 388.720, 65.124], ["M7", 393.040, 65.124], ["M7", 397.360, 65.124], ["M7", 401.680, 65.124],
    ["M7", 406.000, 65.124], ["M7", 410.320, 65.124], ["M7", 414.640, 65.124], ["M7", 418.960, 65.124],
    ["M7", 423.280, 65.124], ["M7", 427.600, 65.124], ["M7", 431.920, 65.124], ["M7", 436.240, 65.124],
    ["M7", 440.560, 65.124], ["M7", 444.880, 65.124], ["M7", 449.200, 65.124], ["M7", 453.520, 65.124],
    ["M7", 457.840, 65.124], ["M7", 462.160, 65.124], ["M7", 4.240, 108.540], ["M7", 8.560, 108.540],
    ["M7", 12.880, 108.540], ["M7", 17.200, 108.540], ["M7", 21.520, 108.540], ["M7", 25.840, 108.540],
    ["M7", 30.160, 108.540], ["M7", 34.480, 108.540], ["M7", 38.800, 108.540], ["M7", 43.120, 108.540],
    ["M7", 47.440, 108.540], ["M7", 51.760, 108.540], ["M7", 56.080, 108.540], ["M7", 60.400, 108.540],
    ["M7", 64.720, 108.540], ["M7", 69.040, 108.540], ["M7", 73.360, 108.540], ["M7", 77.680, 108.540],
    ["M7", 82.000, 108.540], ["M7", 86.320, 108.540], ["M7", 90.640, 108.540], ["M7", 94.960, 108.540],
    ["M7", 99.280, 108.540], ["M7", 103.600, 108.540], ["M7", 107.920, 108.540], ["M7", 112.240, 108.540],
    ["M7", 116.560, 108.540], ["M7", 120.880, 108.540], ["M7", 125.200, 108.540], ["M7", 129.520, 108.540],
    ["M7", 133.840, 108.540], ["M7", 138.160, 108.540], ["M7", 142.480, 108.540], ["M7", 146.800, 108.540],
    ["M7", 151.120, 108.540], ["M7", 155.440, 108.540], ["M7", 159.760, 108.540], ["M7", 164.080, 108.540],
    ["M7", 168.400, 108.540], ["M7", 172.720, 108.540], ["M7", 177.040, 108.540], ["M7", 181.360, 108.540],
    ["M7", 185.680, 108.540], ["M7", 190.000, 108.540], ["M7", 194.320, 108.540], ["M7", 198.640, 108.540],
    ["M7", 202.960, 108.540], ["M7", 207.280, 108.540], ["M7", 211.600, 108.540], ["M7", 215.920, 108.540],
    ["M7", 220.240, 108.540], ["M7", 224.560, 108.540], ["M7", 228.880, 108.540], ["M7", 233.200, 108.540],
    ["M7", 237.520, 108.540], ["M7", 241.840, 108.540], ["M7", 246.160, 108.540], ["M7", 250.480, 108.540],
    ["M7", 254.800, 108.540], ["M7", 259.120, 108.540], ["M7", 263.440, 108.540], ["M7", 267.760, 108.540],
    ["M7", 272.080, 108.540], ["M7", 276.400, 108.540], ["M7", 280.720, 108.540], ["M7", 285.040, 108.540],
    ["M7", 289.360, 108.540], ["M7", 293.680, 108.540], ["M7", 298.000, 108.540], ["M7", 302.320, 108.540],
    ["M7", 306.640, 108.540], ["M7", 310.960, 108.540], ["M7", 315.280, 108.540], ["M7", 319.600, 108.540],
    ["M7", 323.920, 108.540], ["M7", 328.240, 108.540], ["M7", 332.560, 108.540], ["M7", 336.880, 108.540],
    ["M7", 341.200, 108.540], ["M7", 345.520, 108.540], ["M7", 349.840, 108.540], ["M7", 354.160, 108.540],
    ["M7", 358.480, 108.540], ["M7", 362.800, 108.540], ["M7", 367.120, 108.540], ["M7", 371.440, 108.540],
    ["M7", 375.760, 108.540], ["M7", 380.080, 108.540], ["M7", 384.400, 108.540], ["M7", 388.720, 108.540],
    ["M7", 393.040, 108.540], ["M7", 397.360, 108.540], ["M7", 401.680, 108.540], ["M7", 406.000, 108.540],
    ["M7", 410.320, 108.540], ["M7", 414.640, 108.540], ["M7", 418.960, 108.540], ["M7", 423.280, 108.540],
    ["M7", 427.600, 108.540], ["M7", 431.920, 108.540], ["M7", 436.240, 108.540], ["M7", 440.560, 108.540],
    ["M7", 444.880, 108.540], ["M7", 449.200, 108.540], ["M7", 453.520, 108.540], ["M7", 457.840, 108.540],
    ["M7", 462.160, 108.540], ["M7", 4.240, 151.956], ["M7", 8.560, 151.956], ["M7", 12.880, 151.956],
    ["M7", 17.200, 151.956], ["M7", 21.520, 151.956], ["M7", 25.840, 151.956], ["M7", 30.160, 151.956],
    ["M7", 34.480, 151.956], ["M7", 38.800, 151.956], ["M7", 43.120, 151.956], ["M7", 47.440, 151.956],
    ["M7", 51.760, 151.956], ["M7", 56.080, 151.956], ["M7", 60.400, 151.956], ["M7", 64.720, 151.956],
    ["M7", 69.040, 151.956], ["M7", 73.360, 151.956], ["M7", 77.680, 151.956], ["M7", 82.000, 151.956],
    ["M7", 86.320, 151.956], ["M7", 90.640, 151.956], ["M7", 94.960, 151.956], ["M7", 99.280, 151.956],
    ["M7", 103.600, 151.956], ["M7", 107.920, 151.956], ["M7", 112.240, 151.956], ["M7", 116.560, 151.956],
    ["M7", 120.880, 151.956], ["M7", 125.200, 151.956], ["M7", 129.520, 151.956], ["M7", 133.840, 151.956],
    ["M7", 138.160, 151.956], ["M7", 142.480, 151.956], ["M7", 146.800, 151.956], ["M7", 151.120, 151.956],
    ["M7", 155.440, 151.956], ["M7", 159.760, 151.956], ["M7", 164.080, 151.956], ["M7", 168.400, 151.956],
    ["M7", 172.720, 151.956], ["M7", 177.040, 151.956], ["M7", 181.360, 151.956], ["M7", 185.680, 151.956],
    ["M7", 190.000, 151.956], ["M7", 194.320, 151.956], ["M7", 198.640, 151.956], ["M7", 202.960, 151.956],
    ["M7", 207.280, 151.956], ["M7", 211.600, 151.956], ["M7", 215.920, 151.956], ["M7", 220.240, 151.956],
    ["M7", 224.560, 151.956], ["M7", 228.880, 151.956], ["M7", 233.200, 151.956], ["M7", 237.520, 151.956],
    ["M7", 241.840, 151.956], ["M7", 246.160, 151.956], ["M7", 250.480, 151.956], ["M7", 254.800, 151.956],
    ["M7", 259.120, 151.956], ["M7", 263.440, 151.956], ["M7", 267.760, 151.956], ["M7", 272.080, 151.956],
    ["M7", 276.400, 151.956], ["M7", 280.720, 151.956], ["M7", 285.040, 151.956], ["M7", 289.360, 151.956],
    ["M7", 293.680, 151.956], ["M7", 298.000, 151.956], ["M7", 302.320, 151.956], ["M7", 306.640, 151.956],
    ["M7", 310.960, 151.956], ["M7", 315.280, 151.956], ["M7", 319.600, 151.956], ["M7", 323.920, 151.956],
    ["M7", 328.240, 151.956], ["M7", 332.560, 151.956], ["M7", 336.880, 151.956], ["M7", 341.200, 151.956],
    ["M7", 345.520, 151.956], ["M7", 349.840, 151.956], ["M7", 354.160, 151.956], ["M7", 358.480, 151.956],
    ["M7", 362.800, 151.956], ["M7", 367.120, 151.956], ["M7", 371.440, 151.956], ["M7", 375.760, 151.956],
    ["M7", 380.080, 151.956], ["M7", 384.400, 151.956], ["M7", 388.720, 151.956], ["M7", 393.040, 151.956],
    ["M7", 397.360, 151.956], ["M7", 401.680, 151.956], ["M7", 406.000, 151.956], ["M7", 410.320, 151.956],
    ["M7", 414.640, 151.956], ["M7", 418.960, 151.956], ["M7", 423.280, 151.956], ["M7", 427.600, 151.956],
    ["M7", 431.920, 151.956], ["M7", 436.240, 151.956], ["M7", 440.560, 151.956], ["M7", 444.880, 151.956],
    ["M7", 449.200, 151.956], ["M7", 453.520, 151.956], ["M7", 457.840, 151.956], ["M7", 462.160, 151.956],
    ["M7", 4.240, 195.372], ["M7", 8.560, 195.372], ["M7", 12.880, 195.372], ["M7", 17.200, 195.372],
    ["M7", 21.520, 195.372], ["M7", 25.840, 195.372], ["M7", 30.160, 195.372], ["M7", 34.480, 195.372],
    ["M7", 38.800, 195.372], ["M7", 43.120, 195.372], ["M7", 47.440, 195.372], ["M7", 51.760, 195.372],
    ["M7", 56.080, 195.372], ["M7", 60.400, 195.372], ["M7", 64.720, 195.372], ["M7", 69.040, 195.372],
    ["M7", 73.360, 195.372], ["M7", 77.680, 195.372], ["M7", 82.000, 195.372], ["M7", 86.320, 195.372],
    ["M7", 90.640, 195.372], ["M7", 94.960, 195.372], ["M7", 99.280, 195.372], ["M7", 103.600, 195.372],
    ["M7", 107.920, 195.372], ["M7", 112.240, 195.372], ["M7", 116.560, 195.372], ["M7", 120.880, 195.372],
    ["M7", 125.200, 195.372], ["M7", 129.520, 195.372], ["M7", 133.840, 195.372], ["M7", 138.160, 195.372],
    ["M7", 142.480, 195.372], ["M7", 146.800, 195.372], ["M7", 151.120, 195.372], ["M7", 155.440, 195.372],
    ["M7", 159.760, 195.372], ["M7", 164.080, 195.372], ["M7", 168.400, 195.372], ["M7", 172.720, 195.372],
    ["M7", 177.040, 195.372], ["M7", 181.360, 195.372], ["M7", 185.680, 195.372], ["M7", 190.000, 195.372],
    ["M7", 194.320, 195.372], ["M7", 198.640, 195.372], ["M7", 202.960, 195.372], ["M7", 207.280, 195.372],
    ["M7", 211.600, 195.372], ["M7", 215.920, 195.372], ["M7", 220.240, 195.372], ["M7", 224.560, 195.372],
    ["M7", 228.880, 195.372], ["M7", 233.200, 195.372], ["M7", 237.520, 195.372], ["M7", 241.840, 195.372],
    ["M7", 246.160, 195.372], ["M7", 250.480, 195.372], ["M7", 254.800, 195.372], ["M7", 259.120, 195.372],
    ["M7", 263.440, 195.372], ["M7", 267.760, 195.372], ["M7", 272.080, 195.372], ["M7", 276.400, 195.372],
    ["M7", 280.720, 195.372], ["M7", 285.040, 195.372], ["M7", 289.360, 195.372], ["M7", 293.680, 195.372],
    ["M7", 298.000, 195.372], ["M7", 302.320, 195.372], ["M7", 306.640, 195.372], ["M7", 310.960, 195.372],
    ["M7", 315.280, 195.372], ["M7", 319.600, 195.372], ["M7", 323.920, 195.372], ["M7", 328.240, 195.372],
    ["M7", 332.560, 195.372], ["M7", 336.880, 195.372], ["M7", 341.200, 195.372], ["M7", 345.520, 195.372],
    ["M7", 349.840, 195.372], ["M7", 354.160, 195.372], ["M7", 358.480, 195.372], ["M7", 362.800, 195.372],
    ["M7", 367.120, 195.372], ["M7", 371.440, 195.372], ["M7", 375.760, 195.372], ["M7", 380.080, 195.372],
    ["M7", 384.400, 195.372], ["M7", 388.720, 195.372], ["M7", 393.040, 195.372], ["M7", 397.360, 195.372],
    ["M7", 401.680, 195.372], ["M7", 406.000, 195.372], ["M7", 410.320, 195.372], ["M7", 414.640, 195.372],
    ["M7", 418.960, 195.372], ["M7", 423.280, 195.372], ["M7", 427.600, 195.372], ["M7", 431.920, 195.372],
    ["M7", 436.240, 195.372], ["M7", 440.560, 195.372], ["M7", 444.880, 195.372], ["M7", 449.200, 195.372],
    ["M7", 453.520, 195.372], ["M7", 457.840, 195.372], ["M7", 462.160, 195.372],
]
