# Written by flow/top/bumps.py from the power grid: feed points under each bump.
[power.sources]
VDD = [["M9", 5.200, 83.355], ["M9", 10.400, 83.355], ["M9", 15.600, 83.355], ["M9", 20.800, 83.355], ["M9", 26.000, 83.355], ["M9", 31.200, 83.355], ["M9", 36.400, 83.355], ["M9", 5.200, 88.555], ["M9", 10.400, 88.555], ["M9", 15.600, 88.555], ["M9", 20.800, 88.555], ["M9", 26.000, 88.555], ["M9", 31.200, 88.555], ["M9", 36.400, 88.555], ["M9", 5.200, 93.755], ["M9", 10.400, 93.755], ["M9", 15.600, 93.755], ["M9", 20.800, 93.755], ["M9", 26.000, 93.755], ["M9", 31.200, 93.755], ["M9", 36.400, 93.755], ["M9", 5.200, 98.955], ["M9", 10.400, 98.955], ["M9", 15.600, 98.955], ["M9", 20.800, 98.955], ["M9", 26.000, 98.955], ["M9", 31.200, 98.955], ["M9", 36.400, 98.955], ["M9", 5.200, 104.155], ["M9", 10.400, 104.155], ["M9", 15.600, 104.155], ["M9", 20.800, 104.155], ["M9", 26.000, 104.155], ["M9", 31.200, 104.155], ["M9", 36.400, 104.155], ["M9", 5.200, 109.355], ["M9", 10.400, 109.355], ["M9", 15.600, 109.355], ["M9", 20.800, 109.355], ["M9", 26.000, 109.355], ["M9", 31.200, 109.355], ["M9", 36.400, 109.355], ["M9", 5.200, 114.555], ["M9", 10.400, 114.555], ["M9", 15.600, 114.555], ["M9", 20.800, 114.555], ["M9", 26.000, 114.555], ["M9", 31.200, 114.555], ["M9", 36.400, 114.555], ["M9", 156.000, 83.355], ["M9", 161.200, 83.355], ["M9", 166.400, 83.355], ["M9", 171.600, 83.355], ["M9", 176.800, 83.355], ["M9", 182.000, 83.355], ["M9", 187.200, 83.355], ["M9", 156.000, 88.555], ["M9", 161.200, 88.555], ["M9", 166.400, 88.555], ["M9", 171.600, 88.555], ["M9", 176.800, 88.555], ["M9", 182.000, 88.555], ["M9", 187.200, 88.555], ["M9", 156.000, 93.755], ["M9", 161.200, 93.755], ["M9", 166.400, 93.755], ["M9", 171.600, 93.755], ["M9", 176.800, 93.755], ["M9", 182.000, 93.755], ["M9", 187.200, 93.755], ["M9", 156.000, 98.955], ["M9", 161.200, 98.955], ["M9", 166.400, 98.955], ["M9", 171.600, 98.955], ["M9", 176.800, 98.955], ["M9", 182.000, 98.955], ["M9", 187.200, 98.955], ["M9", 156.000, 104.155], ["M9", 161.200, 104.155], ["M9", 166.400, 104.155], ["M9", 171.600, 104.155], ["M9", 176.800, 104.155], ["M9", 182.000, 104.155], ["M9", 187.200, 104.155], ["M9", 156.000, 109.355], ["M9", 161.200, 109.355], ["M9", 166.400, 109.355], ["M9", 171.600, 109.355], ["M9", 176.800, 109.355], ["M9", 182.000, 109.355], ["M9", 187.200, 109.355], ["M9", 156.000, 114.555], ["M9", 161.200, 114.555], ["M9", 166.400, 114.555], ["M9", 171.600, 114.555], ["M9", 176.800, 114.555], ["M9", 182.000, 114.555], ["M9", 187.200, 114.555], ["M9", 306.800, 83.355], ["M9", 312.000, 83.355], ["M9", 317.200, 83.355], ["M9", 322.400, 83.355], ["M9", 327.600, 83.355], ["M9", 332.800, 83.355], ["M9", 338.000, 83.355], ["M9", 306.800, 88.555], ["M9", 312.000, 88.555], ["M9", 317.200, 88.555], ["M9", 322.400, 88.555], ["M9", 327.600, 88.555], ["M9", 332.800, 88.555], ["M9", 338.000, 88.555], ["M9", 306.800, 93.755], ["M9", 312.000, 93.755], ["M9", 317.200, 93.755], ["M9", 322.400, 93.755], ["M9", 327.600, 93.755], ["M9", 332.800, 93.755], ["M9", 338.000, 93.755], ["M9", 306.800, 98.955], ["M9", 312.000, 98.955], ["M9", 317.200, 98.955], ["M9", 322.400, 98.955], ["M9", 327.600, 98.955], ["M9", 332.800, 98.955], ["M9", 338.000, 98.955], ["M9", 306.800, 104.155], ["M9", 312.000, 104.155], ["M9", 317.200, 104.155], ["M9", 322.400, 104.155], ["M9", 327.600, 104.155], ["M9", 332.800, 104.155], ["M9", 338.000, 104.155], ["M9", 306.800, 109.355], ["M9", 312.000, 109.355], ["M9", 317.200, 109.355], ["M9", 322.400, 109.355], ["M9", 327.600, 109.355], ["M9", 332.800, 109.355], ["M9", 338.000, 109.355], ["M9", 306.800, 114.555], ["M9", 312.000, 114.555], ["M9", 317.200, 114.555], ["M9", 322.400, 114.555], ["M9", 327.600, 114.555], ["M9", 332.800, 114.555], ["M9", 338.000, 114.555], ["M9", 457.600, 83.355], ["M9", 462.800, 83.355], ["M9", 468.000, 83.355], ["M9", 473.200, 83.355], ["M9", 478.400, 83.355], ["M9", 483.600, 83.355], ["M9", 488.800, 83.355], ["M9", 457.600, 88.555], ["M9", 462.800, 88.555], ["M9", 468.000, 88.555], ["M9", 473.200, 88.555], ["M9", 478.400, 88.555], ["M9", 483.600, 88.555], ["M9", 488.800, 88.555], ["M9", 457.600, 93.755], ["M9", 462.800, 93.755], ["M9", 468.000, 93.755], ["M9", 473.200, 93.755], ["M9", 478.400, 93.755], ["M9", 483.600, 93.755], ["M9", 488.800, 93.755], ["M9", 457.600, 98.955], ["M9", 462.800, 98.955], ["M9", 468.000, 98.955], ["M9", 473.200, 98.955], ["M9", 478.400, 98.955], ["M9", 483.600, 98.955], ["M9", 488.800, 98.955], ["M9", 457.600, 104.155], ["M9", 462.800, 104.155], ["M9", 468.000, 104.155], ["M9", 473.200, 104.155], ["M9", 478.400, 104.155], ["M9", 483.600, 104.155], ["M9", 488.800, 104.155], ["M9", 457.600, 109.355], ["M9", 462.800, 109.355], ["M9", 468.000, 109.355], ["M9", 473.200, 109.355], ["M9", 478.400, 109.355], ["M9", 483.600, 109.355], ["M9", 488.800, 109.355], ["M9", 457.600, 114.555], ["M9", 462.800, 114.555], ["M9", 468.000, 114.555], ["M9", 473.200, 114.555], ["M9", 478.400, 114.555], ["M9", 483.600, 114.555], ["M9", 488.800, 114.555], ["M9", 608.400, 83.355], ["M9", 613.600, 83.355], ["M9", 618.800, 83.355], ["M9", 624.000, 83.355], ["M9", 629.200, 83.355], ["M9", 634.400, 83.355], ["M9", 639.600, 83.355], ["M9", 644.800, 83.355], ["M9", 608.400, 88.555], ["M9", 613.600, 88.555], ["M9", 618.800, 88.555], ["M9", 624.000, 88.555], ["M9", 629.200, 88.555], ["M9", 634.400, 88.555], ["M9", 639.600, 88.555], ["M9", 644.800, 88.555], ["M9", 608.400, 93.755], ["M9", 613.600, 93.755], ["M9", 618.800, 93.755], ["M9", 624.000, 93.755], ["M9", 629.200, 93.755], ["M9", 634.400, 93.755], ["M9", 639.600, 93.755], ["M9", 644.800, 93.755], ["M9", 608.400, 98.955], ["M9", 613.600, 98.955], ["M9", 618.800, 98.955], ["M9", 624.000, 98.955], ["M9", 629.200, 98.955], ["M9", 634.400, 98.955], ["M9", 639.600, 98.955], ["M9", 644.800, 98.955], ["M9", 608.400, 104.155], ["M9", 613.600, 104.155], ["M9", 618.800, 104.155], ["M9", 624.000, 104.155], ["M9", 629.200, 104.155], ["M9", 634.400, 104.155], ["M9", 639.600, 104.155], ["M9", 644.800, 104.155], ["M9", 608.400, 109.355], ["M9", 613.600, 109.355], ["M9", 618.800, 109.355], ["M9", 624.000, 109.355], ["M9", 629.200, 109.355], ["M9", 634.400, 109.355], ["M9", 639.600, 109.355], ["M9", 644.800, 109.355], ["M9", 608.400, 114.555], ["M9", 613.600, 114.555], ["M9", 618.800, 114.555], ["M9", 624.000, 114.555], ["M9", 629.200, 114.555], ["M9", 634.400, 114.555], ["M9", 639.600, 114.555], ["M9", 644.800, 114.555], ["M9", 759.200, 83.355], ["M9", 764.400, 83.355], ["M9", 769.600, 83.355], ["M9", 774.800, 83.355], ["M9", 780.000, 83.355], ["M9", 785.200, 83.355], ["M9", 790.400, 83.355], ["M9", 795.600, 83.355], ["M9", 759.200, 88.555], ["M9", 764.400, 88.555], ["M9", 769.600, 88.555], ["M9", 774.800, 88.555], ["M9", 780.000, 88.555], ["M9", 785.200, 88.555], ["M9", 790.400, 88.555], ["M9", 795.600, 88.555], ["M9", 759.200, 93.755], ["M9", 764.400, 93.755], ["M9", 769.600, 93.755], ["M9", 774.800, 93.755], ["M9", 780.000, 93.755], ["M9", 785.200, 93.755], ["M9", 790.400, 93.755], ["M9", 795.600, 93.755], ["M9", 759.200, 98.955], ["M9", 764.400, 98.955], ["M9", 769.600, 98.955], ["M9", 774.800, 98.955], ["M9", 780.000, 98.955], ["M9", 785.200, 98.955], ["M9", 790.400, 98.955], ["M9", 795.600, 98.955], ["M9", 759.200, 104.155], ["M9", 764.400, 104.155], ["M9", 769.600, 104.155], ["M9", 774.800, 104.155], ["M9", 780.000, 104.155], ["M9", 785.200, 104.155], ["M9", 790.400, 104.155], ["M9", 795.600, 104.155], ["M9", 759.200, 109.355], ["M9", 764.400, 109.355], ["M9", 769.600, 109.355], ["M9", 774.800, 109.355], ["M9", 780.000, 109.355], ["M9", 785.200, 109.355], ["M9", 790.400, 109.355], ["M9", 795.600, 109.355], ["M9", 759.200, 114.555], ["M9", 764.400, 114.555], ["M9", 769.600, 114.555], ["M9", 774.800, 114.555], ["M9", 780.000, 114.555], ["M9", 785.200, 114.555], ["M9", 790.400, 114.555], ["M9", 795.600, 114.555], ["M9", 910.000, 83.355], ["M9", 915.200, 83.355], ["M9", 920.400, 83.355], ["M9", 925.600, 83.355], ["M9", 930.800, 83.355], ["M9", 936.000, 83.355], ["M9", 941.200, 83.355], ["M9", 946.400, 83.355], ["M9", 910.000, 88.555], ["M9", 915.200, 88.555], ["M9", 920.400, 88.555], ["M9", 925.600, 88.555], ["M9", 930.800, 88.555], ["M9", 936.000, 88.555], ["M9", 941.200, 88.555], ["M9", 946.400, 88.555], ["M9", 910.000, 93.755], ["M9", 915.200, 93.755], ["M9", 920.400, 93.755], ["M9", 925.600, 93.755], ["M9", 930.800, 93.755], ["M9", 936.000, 93.755], ["M9", 941.200, 93.755], ["M9", 946.400, 93.755], ["M9", 910.000, 98.955], ["M9", 915.200, 98.955], ["M9", 920.400, 98.955], ["M9", 925.600, 98.955], ["M9", 930.800, 98.955], ["M9", 936.000, 98.955], ["M9", 941.200, 98.955], ["M9", 946.400, 98.955], ["M9", 910.000, 104.155], ["M9", 915.200, 104.155], ["M9", 920.400, 104.155], ["M9", 925.600, 104.155], ["M9", 930.800, 104.155], ["M9", 936.000, 104.155], ["M9", 941.200, 104.155], ["M9", 946.400, 104.155], ["M9", 910.000, 109.355], ["M9", 915.200, 109.355], ["M9", 920.400, 109.355], ["M9", 925.600, 109.355], ["M9", 930.800, 109.355], ["M9", 936.000, 109.355], ["M9", 941.200, 109.355], ["M9", 946.400, 109.355], ["M9", 910.000, 114.555], ["M9", 915.200, 114.555], ["M9", 920.400, 114.555], ["M9", 925.600, 114.555], ["M9", 930.800, 114.555], ["M9", 936.000, 114.555], ["M9", 941.200, 114.555], ["M9", 946.400, 114.555], ["M9", 1060.800, 83.355], ["M9", 1066.000, 83.355], ["M9", 1071.200, 83.355], ["M9", 1076.400, 83.355], ["M9", 1081.600, 83.355], ["M9", 1086.800, 83.355], ["M9", 1092.000, 83.355], ["M9", 1097.200, 83.355], ["M9", 1060.800, 88.555], ["M9", 1066.000, 88.555], ["M9", 1071.200, 88.555], ["M9", 1076.400, 88.555], ["M9", 1081.600, 88.555], ["M9", 1086.800, 88.555], ["M9", 1092.000, 88.555], ["M9", 1097.200, 88.555], ["M9", 1060.800, 93.755], ["M9", 1066.000, 93.755], ["M9", 1071.200, 93.755], ["M9", 1076.400, 93.755], ["M9", 1081.600, 93.755], ["M9", 1086.800, 93.755], ["M9", 1092.000, 93.755], ["M9", 1097.200, 93.755], ["M9", 1060.800, 98.955], ["M9", 1066.000, 98.955], ["M9", 1071.200, 98.955], ["M9", 1076.400, 98.955], ["M9", 1081.600, 98.955], ["M9", 1086.800, 98.955], ["M9", 1092.000, 98.955], ["M9", 1097.200, 98.955], ["M9", 1060.800, 104.155], ["M9", 1066.000, 104.155], ["M9", 1071.200, 104.155], ["M9", 1076.400, 104.155], ["M9", 1081.600, 104.155], ["M9", 1086.800, 104.155], ["M9", 1092.000, 104.155], ["M9", 1097.200, 104.155], ["M9", 1060.800, 109.355], ["M9", 1066.000, 109.355], ["M9", 1071.200, 109.355], ["M9", 1076.400, 109.355], ["M9", 1081.600, 109.355], ["M9", 1086.800, 109.355], ["M9", 1092.000, 109.355], ["M9", 1097.200, 109.355], ["M9", 1060.800, 114.555], ["M9", 1066.000, 114.555], ["M9", 1071.200, 114.555], ["M9", 1076.400, 114.555], ["M9", 1081.600, 114.555], ["M9", 1086.800, 114.555], ["M9", 1092.000, 114.555], ["M9", 1097.200, 114.555], ["M9", 1211.600, 83.355], ["M9", 1216.800, 83.355], ["M9", 1222.000, 83.355], ["M9", 1227.200, 83.355], ["M9", 1232.400, 83.355], ["M9", 1237.600, 83.355], ["M9", 1242.800, 83.355], ["M9", 1248.000, 83.355], ["M9", 1211.600, 88.555], ["M9", 1216.800, 88.555], ["M9", 1222.000, 88.555], ["M9", 1227.200, 88.555], ["M9", 1232.400, 88.555], ["M9", 1237.600, 88.555], ["M9", 1242.800, 88.555], ["M9", 1248.000, 88.555], ["M9", 1211.600, 93.755], ["M9", 1216.800, 93.755], ["M9", 1222.000, 93.755], ["M9", 1227.200, 93.755], ["M9", 1232.400, 93.755], ["M9", 1237.600, 93.755], ["M9", 1242.800, 93.755], ["M9", 1248.000, 93.755], ["M9", 1211.600, 98.955], ["M9", 1216.800, 98.955], ["M9", 1222.000, 98.955], ["M9", 1227.200, 98.955], ["M9", 1232.400, 98.955], ["M9", 1237.600, 98.955], ["M9", 1242.800, 98.955], ["M9", 1248.000, 98.955], ["M9", 1211.600, 104.155], ["M9", 1216.800, 104.155], ["M9", 1222.000, 104.155], ["M9", 1227.200, 104.155], ["M9", 1232.400, 104.155], ["M9", 1237.600, 104.155], ["M9", 1242.800, 104.155], ["M9", 1248.000, 104.155], ["M9", 1211.600, 109.355], ["M9", 1216.800, 109.355], ["M9", 1222.000, 109.355], ["M9", 1227.200, 109.355], ["M9", 1232.400, 109.355], ["M9", 1237.600, 109.355], ["M9", 1242.800, 109.355], ["M9", 1248.000, 109.355], ["M9", 1211.600, 114.555], ["M9", 1216.800, 114.555], ["M9", 1222.000, 114.555], ["M9", 1227.200, 114.555], ["M9", 1232.400, 114.555], ["M9", 1237.600, 114.555], ["M9", 1242.800, 114.555], ["M9", 1248.000, 114.555]]
VDD_VEC = [["M9", 78.000, 23.685], ["M9", 83.200, 23.685], ["M9", 88.400, 23.685], ["M9", 93.600, 23.685], ["M9", 98.800, 23.685], ["M9", 104.000, 23.685], ["M9", 109.200, 23.685], ["M9", 114.400, 23.685], ["M9", 78.000, 28.885], ["M9", 83.200, 28.885], ["M9", 88.400, 28.885], ["M9", 93.600, 28.885], ["M9", 98.800, 28.885], ["M9", 104.000, 28.885], ["M9", 109.200, 28.885], ["M9", 114.400, 28.885], ["M9", 78.000, 34.085], ["M9", 83.200, 34.085], ["M9", 88.400, 34.085], ["M9", 93.600, 34.085], ["M9", 98.800, 34.085], ["M9", 104.000, 34.085], ["M9", 109.200, 34.085], ["M9", 114.400, 34.085], ["M9", 78.000, 39.285], ["M9", 83.200, 39.285], ["M9", 88.400, 39.285], ["M9", 93.600, 39.285], ["M9", 98.800, 39.285], ["M9", 104.000, 39.285], ["M9", 109.200, 39.285], ["M9", 114.400, 39.285], ["M9", 78.000, 44.485], ["M9", 83.200, 44.485], ["M9", 88.400, 44.485], ["M9", 93.600, 44.485], ["M9", 98.800, 44.485], ["M9", 104.000, 44.485], ["M9", 109.200, 44.485], ["M9", 114.400, 44.485], ["M9", 78.000, 49.685], ["M9", 83.200, 49.685], ["M9", 88.400, 49.685], ["M9", 93.600, 49.685], ["M9", 98.800, 49.685], ["M9", 104.000, 49.685], ["M9", 109.200, 49.685], ["M9", 114.400, 49.685], ["M9", 78.000, 54.885], ["M9", 83.200, 54.885], ["M9", 88.400, 54.885], ["M9", 93.600, 54.885], ["M9", 98.800, 54.885], ["M9", 104.000, 54.885], ["M9", 109.200, 54.885], ["M9", 114.400, 54.885], ["M9", 228.800, 23.685], ["M9", 234.000, 23.685], ["M9", 239.200, 23.685], ["M9", 244.400, 23.685], ["M9", 249.600, 23.685], ["M9", 254.800, 23.685], ["M9", 260.000, 23.685], ["M9", 265.200, 23.685], ["M9", 228.800, 28.885], ["M9", 234.000, 28.885], ["M9", 239.200, 28.885], ["M9", 244.400, 28.885], ["M9", 249.600, 28.885], ["M9", 254.800, 28.885], ["M9", 260.000, 28.885], ["M9", 265.200, 28.885], ["M9", 228.800, 34.085], ["M9", 234.000, 34.085], ["M9", 239.200, 34.085], ["M9", 244.400, 34.085], ["M9", 249.600, 34.085], ["M9", 254.800, 34.085], ["M9", 260.000, 34.085], ["M9", 265.200, 34.085], ["M9", 228.800, 39.285], ["M9", 234.000, 39.285], ["M9", 239.200, 39.285], ["M9", 244.400, 39.285], ["M9", 249.600, 39.285], ["M9", 254.800, 39.285], ["M9", 260.000, 39.285], ["M9", 265.200, 39.285], ["M9", 228.800, 44.485], ["M9", 234.000, 44.485], ["M9", 239.200, 44.485], ["M9", 244.400, 44.485], ["M9", 249.600, 44.485], ["M9", 254.800, 44.485], ["M9", 260.000, 44.485], ["M9", 265.200, 44.485], ["M9", 228.800, 49.685], ["M9", 234.000, 49.685], ["M9", 239.200, 49.685], ["M9", 244.400, 49.685], ["M9", 249.600, 49.685], ["M9", 254.800, 49.685], ["M9", 260.000, 49.685], ["M9", 265.200, 49.685], ["M9", 228.800, 54.885], ["M9", 234.000, 54.885], ["M9", 239.200, 54.885], ["M9", 244.400, 54.885], ["M9", 249.600, 54.885], ["M9", 254.800, 54.885], ["M9", 260.000, 54.885], ["M9", 265.200, 54.885], ["M9", 379.600, 23.685], ["M9", 384.800, 23.685], ["M9", 390.000, 23.685], ["M9", 395.200, 23.685], ["M9", 400.400, 23.685], ["M9", 405.600, 23.685], ["M9", 410.800, 23.685], ["M9", 416.000, 23.685], ["M9", 379.600, 28.885], ["M9", 384.800, 28.885], ["M9", 390.000, 28.885], ["M9", 395.200, 28.885], ["M9", 400.400, 28.885], ["M9", 405.600, 28.885], ["M9", 410.800, 28.885], ["M9", 416.000, 28.885], ["M9", 379.600, 34.085], ["M9", 384.800, 34.085], ["M9", 390.000, 34.085], ["M9", 395.200, 34.085], ["M9", 400.400, 34.085], ["M9", 405.600, 34.085], ["M9", 410.800, 34.085], ["M9", 416.000, 34.085], ["M9", 379.600, 39.285], ["M9", 384.800, 39.285], ["M9", 390.000, 39.285], ["M9", 395.200, 39.285], ["M9", 400.400, 39.285], ["M9", 405.600, 39.285], ["M9", 410.800, 39.285], ["M9", 416.000, 39.285], ["M9", 379.600, 44.485], ["M9", 384.800, 44.485], ["M9", 390.000, 44.485], ["M9", 395.200, 44.485], ["M9", 400.400, 44.485], ["M9", 405.600, 44.485], ["M9", 410.800, 44.485], ["M9", 416.000, 44.485], ["M9", 379.600, 49.685], ["M9", 384.800, 49.685], ["M9", 390.000, 49.685], ["M9", 395.200, 49.685], ["M9", 400.400, 49.685], ["M9", 405.600, 49.685], ["M9", 410.800, 49.685], ["M9", 416.000, 49.685], ["M9", 379.600, 54.885], ["M9", 384.800, 54.885], ["M9", 390.000, 54.885], ["M9", 395.200, 54.885], ["M9", 400.400, 54.885], ["M9", 405.600, 54.885], ["M9", 410.800, 54.885], ["M9", 416.000, 54.885], ["M9", 530.400, 23.685], ["M9", 535.600, 23.685], ["M9", 540.800, 23.685], ["M9", 546.000, 23.685], ["M9", 551.200, 23.685], ["M9", 556.400, 23.685], ["M9", 561.600, 23.685], ["M9", 566.800, 23.685], ["M9", 530.400, 28.885], ["M9", 535.600, 28.885], ["M9", 540.800, 28.885], ["M9", 546.000, 28.885], ["M9", 551.200, 28.885], ["M9", 556.400, 28.885], ["M9", 561.600, 28.885], ["M9", 566.800, 28.885], ["M9", 530.400, 34.085], ["M9", 535.600, 34.085], ["M9", 540.800, 34.085], ["M9", 546.000, 34.085], ["M9", 551.200, 34.085], ["M9", 556.400, 34.085], ["M9", 561.600, 34.085], ["M9", 566.800, 34.085], ["M9", 530.400, 39.285], ["M9", 535.600, 39.285], ["M9", 540.800, 39.285], ["M9", 546.000, 39.285], ["M9", 551.200, 39.285], ["M9", 556.400, 39.285], ["M9", 561.600, 39.285], ["M9", 566.800, 39.285], ["M9", 530.400, 44.485], ["M9", 535.600, 44.485], ["M9", 540.800, 44.485], ["M9", 546.000, 44.485], ["M9", 551.200, 44.485], ["M9", 556.400, 44.485], ["M9", 561.600, 44.485], ["M9", 566.800, 44.485], ["M9", 530.400, 49.685], ["M9", 535.600, 49.685], ["M9", 540.800, 49.685], ["M9", 546.000, 49.685], ["M9", 551.200, 49.685], ["M9", 556.400, 49.685], ["M9", 561.600, 49.685], ["M9", 566.800, 49.685], ["M9", 530.400, 54.885], ["M9", 535.600, 54.885], ["M9", 540.800, 54.885], ["M9", 546.000, 54.885], ["M9", 551.200, 54.885], ["M9", 556.400, 54.885], ["M9", 561.600, 54.885], ["M9", 566.800, 54.885], ["M9", 681.200, 23.685], ["M9", 686.400, 23.685], ["M9", 691.600, 23.685], ["M9", 696.800, 23.685], ["M9", 702.000, 23.685], ["M9", 707.200, 23.685], ["M9", 712.400, 23.685], ["M9", 717.600, 23.685], ["M9", 681.200, 28.885], ["M9", 686.400, 28.885], ["M9", 691.600, 28.885], ["M9", 696.800, 28.885], ["M9", 702.000, 28.885], ["M9", 707.200, 28.885], ["M9", 712.400, 28.885], ["M9", 717.600, 28.885], ["M9", 681.200, 34.085], ["M9", 686.400, 34.085], ["M9", 691.600, 34.085], ["M9", 696.800, 34.085], ["M9", 702.000, 34.085], ["M9", 707.200, 34.085], ["M9", 712.400, 34.085], ["M9", 717.600, 34.085], ["M9", 681.200, 39.285], ["M9", 686.400, 39.285], ["M9", 691.600, 39.285], ["M9", 696.800, 39.285], ["M9", 702.000, 39.285], ["M9", 707.200, 39.285], ["M9", 712.400, 39.285], ["M9", 717.600, 39.285], ["M9", 681.200, 44.485], ["M9", 686.400, 44.485], ["M9", 691.600, 44.485], ["M9", 696.800, 44.485], ["M9", 702.000, 44.485], ["M9", 707.200, 44.485], ["M9", 712.400, 44.485], ["M9", 717.600, 44.485], ["M9", 681.200, 49.685], ["M9", 686.400, 49.685], ["M9", 691.600, 49.685], ["M9", 696.800, 49.685], ["M9", 702.000, 49.685], ["M9", 707.200, 49.685], ["M9", 712.400, 49.685], ["M9", 717.600, 49.685], ["M9", 681.200, 54.885], ["M9", 686.400, 54.885], ["M9", 691.600, 54.885], ["M9", 696.800, 54.885], ["M9", 702.000, 54.885], ["M9", 707.200, 54.885], ["M9", 712.400, 54.885], ["M9", 717.600, 54.885], ["M9", 832.000, 23.685], ["M9", 837.200, 23.685], ["M9", 842.400, 23.685], ["M9", 847.600, 23.685], ["M9", 852.800, 23.685], ["M9", 858.000, 23.685], ["M9", 863.200, 23.685], ["M9", 868.400, 23.685], ["M9", 832.000, 28.885], ["M9", 837.200, 28.885], ["M9", 842.400, 28.885], ["M9", 847.600, 28.885], ["M9", 852.800, 28.885], ["M9", 858.000, 28.885], ["M9", 863.200, 28.885], ["M9", 868.400, 28.885], ["M9", 832.000, 34.085], ["M9", 837.200, 34.085], ["M9", 842.400, 34.085], ["M9", 847.600, 34.085], ["M9", 852.800, 34.085], ["M9", 858.000, 34.085], ["M9", 863.200, 34.085], ["M9", 868.400, 34.085], ["M9", 832.000, 39.285], ["M9", 837.200, 39.285], ["M9", 842.400, 39.285], ["M9", 847.600, 39.285], ["M9", 852.800, 39.285], ["M9", 858.000, 39.285], ["M9", 863.200, 39.285], ["M9", 868.400, 39.285], ["M9", 832.000, 44.485], ["M9", 837.200, 44.485], ["M9", 842.400, 44.485], ["M9", 847.600, 44.485], ["M9", 852.800, 44.485], ["M9", 858.000, 44.485], ["M9", 863.200, 44.485], ["M9", 868.400, 44.485], ["M9", 832.000, 49.685], ["M9", 837.200, 49.685], ["M9", 842.400, 49.685], ["M9", 847.600, 49.685], ["M9", 852.800, 49.685], ["M9", 858.000, 49.685], ["M9", 863.200, 49.685], ["M9", 868.400, 49.685], ["M9", 832.000, 54.885], ["M9", 837.200, 54.885], ["M9", 842.400, 54.885], ["M9", 847.600, 54.885], ["M9", 852.800, 54.885], ["M9", 858.000, 54.885], ["M9", 863.200, 54.885], ["M9", 868.400, 54.885], ["M9", 988.000, 23.685], ["M9", 993.200, 23.685], ["M9", 998.400, 23.685], ["M9", 1003.600, 23.685], ["M9", 1008.800, 23.685], ["M9", 1014.000, 23.685], ["M9", 1019.200, 23.685], ["M9", 988.000, 28.885], ["M9", 993.200, 28.885], ["M9", 998.400, 28.885], ["M9", 1003.600, 28.885], ["M9", 1008.800, 28.885], ["M9", 1014.000, 28.885], ["M9", 1019.200, 28.885], ["M9", 988.000, 34.085], ["M9", 993.200, 34.085], ["M9", 998.400, 34.085], ["M9", 1003.600, 34.085], ["M9", 1008.800, 34.085], ["M9", 1014.000, 34.085], ["M9", 1019.200, 34.085], ["M9", 988.000, 39.285], ["M9", 993.200, 39.285], ["M9", 998.400, 39.285], ["M9", 1003.600, 39.285], ["M9", 1008.800, 39.285], ["M9", 1014.000, 39.285], ["M9", 1019.200, 39.285], ["M9", 988.000, 44.485], ["M9", 993.200, 44.485], ["M9", 998.400, 44.485], ["M9", 1003.600, 44.485], ["M9", 1008.800, 44.485], ["M9", 1014.000, 44.485], ["M9", 1019.200, 44.485], ["M9", 988.000, 49.685], ["M9", 993.200, 49.685], ["M9", 998.400, 49.685], ["M9", 1003.600, 49.685], ["M9", 1008.800, 49.685], ["M9", 1014.000, 49.685], ["M9", 1019.200, 49.685], ["M9", 988.000, 54.885], ["M9", 993.200, 54.885], ["M9", 998.400, 54.885], ["M9", 1003.600, 54.885], ["M9", 1008.800, 54.885], ["M9", 1014.000, 54.885], ["M9", 1019.200, 54.885], ["M9", 1138.800, 23.685], ["M9", 1144.000, 23.685], ["M9", 1149.200, 23.685], ["M9", 1154.400, 23.685], ["M9", 1159.600, 23.685], ["M9", 1164.800, 23.685], ["M9", 1170.000, 23.685], ["M9", 1138.800, 28.885], ["M9", 1144.000, 28.885], ["M9", 1149.200, 28.885], ["M9", 1154.400, 28.885], ["M9", 1159.600, 28.885], ["M9", 1164.800, 28.885], ["M9", 1170.000, 28.885], ["M9", 1138.800, 34.085], ["M9", 1144.000, 34.085], ["M9", 1149.200, 34.085], ["M9", 1154.400, 34.085], ["M9", 1159.600, 34.085], ["M9", 1164.800, 34.085], ["M9", 1170.000, 34.085], ["M9", 1138.800, 39.285], ["M9", 1144.000, 39.285], ["M9", 1149.200, 39.285], ["M9", 1154.400, 39.285], ["M9", 1159.600, 39.285], ["M9", 1164.800, 39.285], ["M9", 1170.000, 39.285], ["M9", 1138.800, 44.485], ["M9", 1144.000, 44.485], ["M9", 1149.200, 44.485], ["M9", 1154.400, 44.485], ["M9", 1159.600, 44.485], ["M9", 1164.800, 44.485], ["M9", 1170.000, 44.485], ["M9", 1138.800, 49.685], ["M9", 1144.000, 49.685], ["M9", 1149.200, 49.685], ["M9", 1154.400, 49.685], ["M9", 1159.600, 49.685], ["M9", 1164.800, 49.685], ["M9", 1170.000, 49.685], ["M9", 1138.800, 54.885], ["M9", 1144.000, 54.885], ["M9", 1149.200, 54.885], ["M9", 1154.400, 54.885], ["M9", 1159.600, 54.885], ["M9", 1164.800, 54.885], ["M9", 1170.000, 54.885]]
VSS = [["M9", 28.600, 23.685], ["M9", 33.800, 23.685], ["M9", 39.000, 23.685], ["M9", 28.600, 28.885], ["M9", 33.800, 28.885], ["M9", 39.000, 28.885], ["M9", 28.600, 34.085], ["M9", 33.800, 34.085], ["M9", 39.000, 34.085], ["M9", 28.600, 39.285], ["M9", 33.800, 39.285], ["M9", 39.000, 39.285], ["M9", 28.600, 44.485], ["M9", 33.800, 44.485], ["M9", 39.000, 44.485], ["M9", 28.600, 49.685], ["M9", 33.800, 49.685], ["M9", 39.000, 49.685], ["M9", 28.600, 54.885], ["M9", 33.800, 54.885], ["M9", 39.000, 54.885], ["M9", 80.600, 83.355], ["M9", 85.800, 83.355], ["M9", 91.000, 83.355], ["M9", 96.200, 83.355], ["M9", 101.400, 83.355], ["M9", 106.600, 83.355], ["M9", 111.800, 83.355], ["M9", 80.600, 88.555], ["M9", 85.800, 88.555], ["M9", 91.000, 88.555], ["M9", 96.200, 88.555], ["M9", 101.400, 88.555], ["M9", 106.600, 88.555], ["M9", 111.800, 88.555], ["M9", 80.600, 93.755], ["M9", 85.800, 93.755], ["M9", 91.000, 93.755], ["M9", 96.200, 93.755], ["M9", 101.400, 93.755], ["M9", 106.600, 93.755], ["M9", 111.800, 93.755], ["M9", 80.600, 98.955], ["M9", 85.800, 98.955], ["M9", 91.000, 98.955], ["M9", 96.200, 98.955], ["M9", 101.400, 98.955], ["M9", 106.600, 98.955], ["M9", 111.800, 98.955], ["M9", 80.600, 104.155], ["M9", 85.800, 104.155], ["M9", 91.000, 104.155], ["M9", 96.200, 104.155], ["M9", 101.400, 104.155], ["M9", 106.600, 104.155], ["M9", 111.800, 104.155], ["M9", 80.600, 109.355], ["M9", 85.800, 109.355], ["M9", 91.000, 109.355], ["M9", 96.200, 109.355], ["M9", 101.400, 109.355], ["M9", 106.600, 109.355], ["M9", 111.800, 109.355], ["M9", 80.600, 114.555], ["M9", 85.800, 114.555], ["M9", 91.000, 114.555], ["M9", 96.200, 114.555], ["M9", 101.400, 114.555], ["M9", 106.600, 114.555], ["M9", 111.800, 114.555], ["M9", 153.400, 23.685], ["M9", 158.600, 23.685], ["M9", 163.800, 23.685], ["M9", 179.400, 23.685], ["M9", 184.600, 23.685], ["M9", 189.800, 23.685], ["M9", 153.400, 28.885], ["M9", 158.600, 28.885], ["M9", 163.800, 28.885], ["M9", 179.400, 28.885], ["M9", 184.600, 28.885], ["M9", 189.800, 28.885], ["M9", 153.400, 34.085], ["M9", 158.600, 34.085], ["M9", 163.800, 34.085], ["M9", 179.400, 34.085], ["M9", 184.600, 34.085], ["M9", 189.800, 34.085], ["M9", 153.400, 39.285], ["M9", 158.600, 39.285], ["M9", 163.800, 39.285], ["M9", 179.400, 39.285], ["M9", 184.600, 39.285], ["M9", 189.800, 39.285], ["M9", 153.400, 44.485], ["M9", 158.600, 44.485], ["M9", 163.800, 44.485], ["M9", 179.400, 44.485], ["M9", 184.600, 44.485], ["M9", 189.800, 44.485], ["M9", 153.400, 49.685], ["M9", 158.600, 49.685], ["M9", 163.800, 49.685], ["M9", 179.400, 49.685], ["M9", 184.600, 49.685], ["M9", 189.800, 49.685], ["M9", 153.400, 54.885], ["M9", 158.600, 54.885], ["M9", 163.800, 54.885], ["M9", 179.400, 54.885], ["M9", 184.600, 54.885], ["M9", 189.800, 54.885], ["M9", 231.400, 83.355], ["M9", 236.600, 83.355], ["M9", 241.800, 83.355], ["M9", 247.000, 83.355], ["M9", 252.200, 83.355], ["M9", 257.400, 83.355], ["M9", 262.600, 83.355], ["M9", 231.400, 88.555], ["M9", 236.600, 88.555], ["M9", 241.800, 88.555], ["M9", 247.000, 88.555], ["M9", 252.200, 88.555], ["M9", 257.400, 88.555], ["M9", 262.600, 88.555], ["M9", 231.400, 93.755], ["M9", 236.600, 93.755], ["M9", 241.800, 93.755], ["M9", 247.000, 93.755], ["M9", 252.200, 93.755], ["M9", 257.400, 93.755], ["M9", 262.600, 93.755], ["M9", 231.400, 98.955], ["M9", 236.600, 98.955], ["M9", 241.800, 98.955], ["M9", 247.000, 98.955], ["M9", 252.200, 98.955], ["M9", 257.400, 98.955], ["M9", 262.600, 98.955], ["M9", 231.400, 104.155], ["M9", 236.600, 104.155], ["M9", 241.800, 104.155], ["M9", 247.000, 104.155], ["M9", 252.200, 104.155], ["M9", 257.400, 104.155], ["M9", 262.600, 104.155], ["M9", 231.400, 109.355], ["M9", 236.600, 109.355], ["M9", 241.800, 109.355], ["M9", 247.000, 109.355], ["M9", 252.200, 109.355], ["M9", 257.400, 109.355], ["M9", 262.600, 109.355], ["M9", 231.400, 114.555], ["M9", 236.600, 114.555], ["M9", 241.800, 114.555], ["M9", 247.000, 114.555], ["M9", 252.200, 114.555], ["M9", 257.400, 114.555], ["M9", 262.600, 114.555], ["M9", 304.200, 23.685], ["M9", 309.400, 23.685], ["M9", 314.600, 23.685], ["M9", 330.200, 23.685], ["M9", 335.400, 23.685], ["M9", 340.600, 23.685], ["M9", 304.200, 28.885], ["M9", 309.400, 28.885], ["M9", 314.600, 28.885], ["M9", 330.200, 28.885], ["M9", 335.400, 28.885], ["M9", 340.600, 28.885], ["M9", 304.200, 34.085], ["M9", 309.400, 34.085], ["M9", 314.600, 34.085], ["M9", 330.200, 34.085], ["M9", 335.400, 34.085], ["M9", 340.600, 34.085], ["M9", 304.200, 39.285], ["M9", 309.400, 39.285], ["M9", 314.600, 39.285], ["M9", 330.200, 39.285], ["M9", 335.400, 39.285], ["M9", 340.600, 39.285], ["M9", 304.200, 44.485], ["M9", 309.400, 44.485], ["M9", 314.600, 44.485], ["M9", 330.200, 44.485], ["M9", 335.400, 44.485], ["M9", 340.600, 44.485], ["M9", 304.200, 49.685], ["M9", 309.400, 49.685], ["M9", 314.600, 49.685], ["M9", 330.200, 49.685], ["M9", 335.400, 49.685], ["M9", 340.600, 49.685], ["M9", 304.200, 54.885], ["M9", 309.400, 54.885], ["M9", 314.600, 54.885], ["M9", 330.200, 54.885], ["M9", 335.400, 54.885], ["M9", 340.600, 54.885], ["M9", 382.200, 83.355], ["M9", 387.400, 83.355], ["M9", 392.600, 83.355], ["M9", 397.800, 83.355], ["M9", 403.000, 83.355], ["M9", 408.200, 83.355], ["M9", 413.400, 83.355], ["M9", 382.200, 88.555], ["M9", 387.400, 88.555], ["M9", 392.600, 88.555], ["M9", 397.800, 88.555], ["M9", 403.000, 88.555], ["M9", 408.200, 88.555], ["M9", 413.400, 88.555], ["M9", 382.200, 93.755], ["M9", 387.400, 93.755], ["M9", 392.600, 93.755], ["M9", 397.800, 93.755], ["M9", 403.000, 93.755], ["M9", 408.200, 93.755], ["M9", 413.400, 93.755], ["M9", 382.200, 98.955], ["M9", 387.400, 98.955], ["M9", 392.600, 98.955], ["M9", 397.800, 98.955], ["M9", 403.000, 98.955], ["M9", 408.200, 98.955], ["M9", 413.400, 98.955], ["M9", 382.200, 104.155], ["M9", 387.400, 104.155], ["M9", 392.600, 104.155], ["M9", 397.800, 104.155], ["M9", 403.000, 104.155], ["M9", 408.200, 104.155], ["M9", 413.400, 104.155], ["M9", 382.200, 109.355], ["M9", 387.400, 109.355], ["M9", 392.600, 109.355], ["M9", 397.800, 109.355], ["M9", 403.000, 109.355], ["M9", 408.200, 109.355], ["M9", 413.400, 109.355], ["M9", 382.200, 114.555], ["M9", 387.400, 114.555], ["M9", 392.600, 114.555], ["M9", 397.800, 114.555], ["M9", 403.000, 114.555], ["M9", 408.200, 114.555], ["M9", 413.400, 114.555], ["M9", 455.000, 23.685], ["M9", 460.200, 23.685], ["M9", 465.400, 23.685], ["M9", 481.000, 23.685], ["M9", 486.200, 23.685], ["M9", 491.400, 23.685], ["M9", 455.000, 28.885], ["M9", 460.200, 28.885], ["M9", 465.400, 28.885], ["M9", 481.000, 28.885], ["M9", 486.200, 28.885], ["M9", 491.400, 28.885], ["M9", 455.000, 34.085], ["M9", 460.200, 34.085], ["M9", 465.400, 34.085], ["M9", 481.000, 34.085], ["M9", 486.200, 34.085], ["M9", 491.400, 34.085], ["M9", 455.000, 39.285], ["M9", 460.200, 39.285], ["M9", 465.400, 39.285], ["M9", 481.000, 39.285], ["M9", 486.200, 39.285], ["M9", 491.400, 39.285], ["M9", 455.000, 44.485], ["M9", 460.200, 44.485], ["M9", 465.400, 44.485], ["M9", 481.000, 44.485], ["M9", 486.200, 44.485], ["M9", 491.400, 44.485], ["M9", 455.000, 49.685], ["M9", 460.200, 49.685], ["M9", 465.400, 49.685], ["M9", 481.000, 49.685], ["M9", 486.200, 49.685], ["M9", 491.400, 49.685], ["M9", 455.000, 54.885], ["M9", 460.200, 54.885], ["M9", 465.400, 54.885], ["M9", 481.000, 54.885], ["M9", 486.200, 54.885], ["M9", 491.400, 54.885], ["M9", 533.000, 83.355], ["M9", 538.200, 83.355], ["M9", 543.400, 83.355], ["M9", 548.600, 83.355], ["M9", 553.800, 83.355], ["M9", 559.000, 83.355], ["M9", 564.200, 83.355], ["M9", 533.000, 88.555], ["M9", 538.200, 88.555], ["M9", 543.400, 88.555], ["M9", 548.600, 88.555], ["M9", 553.800, 88.555], ["M9", 559.000, 88.555], ["M9", 564.200, 88.555], ["M9", 533.000, 93.755], ["M9", 538.200, 93.755], ["M9", 543.400, 93.755], ["M9", 548.600, 93.755], ["M9", 553.800, 93.755], ["M9", 559.000, 93.755], ["M9", 564.200, 93.755], ["M9", 533.000, 98.955], ["M9", 538.200, 98.955], ["M9", 543.400, 98.955], ["M9", 548.600, 98.955], ["M9", 553.800, 98.955], ["M9", 559.000, 98.955], ["M9", 564.200, 98.955], ["M9", 533.000, 104.155], ["M9", 538.200, 104.155], ["M9", 543.400, 104.155], ["M9", 548.600, 104.155], ["M9", 553.800, 104.155], ["M9", 559.000, 104.155], ["M9", 564.200, 104.155], ["M9", 533.000, 109.355], ["M9", 538.200, 109.355], ["M9", 543.400, 109.355], ["M9", 548.600, 109.355], ["M9", 553.800, 109.355], ["M9", 559.000, 109.355], ["M9", 564.200, 109.355], ["M9", 533.000, 114.555], ["M9", 538.200, 114.555], ["M9", 543.400, 114.555], ["M9", 548.600, 114.555], ["M9", 553.800, 114.555], ["M9", 559.000, 114.555], ["M9", 564.200, 114.555], ["M9", 605.800, 23.685], ["M9", 611.000, 23.685], ["M9", 616.200, 23.685], ["M9", 637.000, 23.685], ["M9", 642.200, 23.685], ["M9", 605.800, 28.885], ["M9", 611.000, 28.885], ["M9", 616.200, 28.885], ["M9", 637.000, 28.885], ["M9", 642.200, 28.885], ["M9", 605.800, 34.085], ["M9", 611.000, 34.085], ["M9", 616.200, 34.085], ["M9", 637.000, 34.085], ["M9", 642.200, 34.085], ["M9", 605.800, 39.285], ["M9", 611.000, 39.285], ["M9", 616.200, 39.285], ["M9", 637.000, 39.285], ["M9", 642.200, 39.285], ["M9", 605.800, 44.485], ["M9", 611.000, 44.485], ["M9", 616.200, 44.485], ["M9", 637.000, 44.485], ["M9", 642.200, 44.485], ["M9", 605.800, 49.685], ["M9", 611.000, 49.685], ["M9", 616.200, 49.685], ["M9", 637.000, 49.685], ["M9", 642.200, 49.685], ["M9", 605.800, 54.885], ["M9", 611.000, 54.885], ["M9", 616.200, 54.885], ["M9", 637.000, 54.885], ["M9", 642.200, 54.885], ["M9", 683.800, 83.355], ["M9", 689.000, 83.355], ["M9", 694.200, 83.355], ["M9", 699.400, 83.355], ["M9", 704.600, 83.355], ["M9", 709.800, 83.355], ["M9", 715.000, 83.355], ["M9", 720.200, 83.355], ["M9", 683.800, 88.555], ["M9", 689.000, 88.555], ["M9", 694.200, 88.555], ["M9", 699.400, 88.555], ["M9", 704.600, 88.555], ["M9", 709.800, 88.555], ["M9", 715.000, 88.555], ["M9", 720.200, 88.555], ["M9", 683.800, 93.755], ["M9", 689.000, 93.755], ["M9", 694.200, 93.755], ["M9", 699.400, 93.755], ["M9", 704.600, 93.755], ["M9", 709.800, 93.755], ["M9", 715.000, 93.755], ["M9", 720.200, 93.755], ["M9", 683.800, 98.955], ["M9", 689.000, 98.955], ["M9", 694.200, 98.955], ["M9", 699.400, 98.955], ["M9", 704.600, 98.955], ["M9", 709.800, 98.955], ["M9", 715.000, 98.955], ["M9", 720.200, 98.955], ["M9", 683.800, 104.155], ["M9", 689.000, 104.155], ["M9", 694.200, 104.155], ["M9", 699.400, 104.155], ["M9", 704.600, 104.155], ["M9", 709.800, 104.155], ["M9", 715.000, 104.155], ["M9", 720.200, 104.155], ["M9", 683.800, 109.355], ["M9", 689.000, 109.355], ["M9", 694.200, 109.355], ["M9", 699.400, 109.355], ["M9", 704.600, 109.355], ["M9", 709.800, 109.355], ["M9", 715.000, 109.355], ["M9", 720.200, 109.355], ["M9", 683.800, 114.555], ["M9", 689.000, 114.555], ["M9", 694.200, 114.555], ["M9", 699.400, 114.555], ["M9", 704.600, 114.555], ["M9", 709.800, 114.555], ["M9", 715.000, 114.555], ["M9", 720.200, 114.555], ["M9", 756.600, 23.685], ["M9", 761.800, 23.685], ["M9", 767.000, 23.685], ["M9", 787.800, 23.685], ["M9", 793.000, 23.685], ["M9", 756.600, 28.885], ["M9", 761.800, 28.885], ["M9", 767.000, 28.885], ["M9", 787.800, 28.885], ["M9", 793.000, 28.885], ["M9", 756.600, 34.085], ["M9", 761.800, 34.085], ["M9", 767.000, 34.085], ["M9", 787.800, 34.085], ["M9", 793.000, 34.085], ["M9", 756.600, 39.285], ["M9", 761.800, 39.285], ["M9", 767.000, 39.285], ["M9", 787.800, 39.285], ["M9", 793.000, 39.285], ["M9", 756.600, 44.485], ["M9", 761.800, 44.485], ["M9", 767.000, 44.485], ["M9", 787.800, 44.485], ["M9", 793.000, 44.485], ["M9", 756.600, 49.685], ["M9", 761.800, 49.685], ["M9", 767.000, 49.685], ["M9", 787.800, 49.685], ["M9", 793.000, 49.685], ["M9", 756.600, 54.885], ["M9", 761.800, 54.885], ["M9", 767.000, 54.885], ["M9", 787.800, 54.885], ["M9", 793.000, 54.885], ["M9", 834.600, 83.355], ["M9", 839.800, 83.355], ["M9", 845.000, 83.355], ["M9", 850.200, 83.355], ["M9", 855.400, 83.355], ["M9", 860.600, 83.355], ["M9", 865.800, 83.355], ["M9", 871.000, 83.355], ["M9", 834.600, 88.555], ["M9", 839.800, 88.555], ["M9", 845.000, 88.555], ["M9", 850.200, 88.555], ["M9", 855.400, 88.555], ["M9", 860.600, 88.555], ["M9", 865.800, 88.555], ["M9", 871.000, 88.555], ["M9", 834.600, 93.755], ["M9", 839.800, 93.755], ["M9", 845.000, 93.755], ["M9", 850.200, 93.755], ["M9", 855.400, 93.755], ["M9", 860.600, 93.755], ["M9", 865.800, 93.755], ["M9", 871.000, 93.755], ["M9", 834.600, 98.955], ["M9", 839.800, 98.955], ["M9", 845.000, 98.955], ["M9", 850.200, 98.955], ["M9", 855.400, 98.955], ["M9", 860.600, 98.955], ["M9", 865.800, 98.955], ["M9", 871.000, 98.955], ["M9", 834.600, 104.155], ["M9", 839.800, 104.155], ["M9", 845.000, 104.155], ["M9", 850.200, 104.155], ["M9", 855.400, 104.155], ["M9", 860.600, 104.155], ["M9", 865.800, 104.155], ["M9", 871.000, 104.155], ["M9", 834.600, 109.355], ["M9", 839.800, 109.355], ["M9", 845.000, 109.355], ["M9", 850.200, 109.355], ["M9", 855.400, 109.355], ["M9", 860.600, 109.355], ["M9", 865.800, 109.355], ["M9", 871.000, 109.355], ["M9", 834.600, 114.555], ["M9", 839.800, 114.555], ["M9", 845.000, 114.555], ["M9", 850.200, 114.555], ["M9", 855.400, 114.555], ["M9", 860.600, 114.555], ["M9", 865.800, 114.555], ["M9", 871.000, 114.555], ["M9", 907.400, 23.685], ["M9", 912.600, 23.685], ["M9", 917.800, 23.685], ["M9", 938.600, 23.685], ["M9", 943.800, 23.685], ["M9", 907.400, 28.885], ["M9", 912.600, 28.885], ["M9", 917.800, 28.885], ["M9", 938.600, 28.885], ["M9", 943.800, 28.885], ["M9", 907.400, 34.085], ["M9", 912.600, 34.085], ["M9", 917.800, 34.085], ["M9", 938.600, 34.085], ["M9", 943.800, 34.085], ["M9", 907.400, 39.285], ["M9", 912.600, 39.285], ["M9", 917.800, 39.285], ["M9", 938.600, 39.285], ["M9", 943.800, 39.285], ["M9", 907.400, 44.485], ["M9", 912.600, 44.485], ["M9", 917.800, 44.485], ["M9", 938.600, 44.485], ["M9", 943.800, 44.485], ["M9", 907.400, 49.685], ["M9", 912.600, 49.685], ["M9", 917.800, 49.685], ["M9", 938.600, 49.685], ["M9", 943.800, 49.685], ["M9", 907.400, 54.885], ["M9", 912.600, 54.885], ["M9", 917.800, 54.885], ["M9", 938.600, 54.885], ["M9", 943.800, 54.885], ["M9", 985.400, 83.355], ["M9", 990.600, 83.355], ["M9", 995.800, 83.355], ["M9", 1001.000, 83.355], ["M9", 1006.200, 83.355], ["M9", 1011.400, 83.355], ["M9", 1016.600, 83.355], ["M9", 1021.800, 83.355], ["M9", 985.400, 88.555], ["M9", 990.600, 88.555], ["M9", 995.800, 88.555], ["M9", 1001.000, 88.555], ["M9", 1006.200, 88.555], ["M9", 1011.400, 88.555], ["M9", 1016.600, 88.555], ["M9", 1021.800, 88.555], ["M9", 985.400, 93.755], ["M9", 990.600, 93.755], ["M9", 995.800, 93.755], ["M9", 1001.000, 93.755], ["M9", 1006.200, 93.755], ["M9", 1011.400, 93.755], ["M9", 1016.600, 93.755], ["M9", 1021.800, 93.755], ["M9", 985.400, 98.955], ["M9", 990.600, 98.955], ["M9", 995.800, 98.955], ["M9", 1001.000, 98.955], ["M9", 1006.200, 98.955], ["M9", 1011.400, 98.955], ["M9", 1016.600, 98.955], ["M9", 1021.800, 98.955], ["M9", 985.400, 104.155], ["M9", 990.600, 104.155], ["M9", 995.800, 104.155], ["M9", 1001.000, 104.155], ["M9", 1006.200, 104.155], ["M9", 1011.400, 104.155], ["M9", 1016.600, 104.155], ["M9", 1021.800, 104.155], ["M9", 985.400, 109.355], ["M9", 990.600, 109.355], ["M9", 995.800, 109.355], ["M9", 1001.000, 109.355], ["M9", 1006.200, 109.355], ["M9", 1011.400, 109.355], ["M9", 1016.600, 109.355], ["M9", 1021.800, 109.355], ["M9", 985.400, 114.555], ["M9", 990.600, 114.555], ["M9", 995.800, 114.555], ["M9", 1001.000, 114.555], ["M9", 1006.200, 114.555], ["M9", 1011.400, 114.555], ["M9", 1016.600, 114.555], ["M9", 1021.800, 114.555], ["M9", 1063.400, 23.685], ["M9", 1068.600, 23.685], ["M9", 1073.488, 23.685], ["M9", 1089.400, 23.685], ["M9", 1094.600, 23.685], ["M9", 1063.400, 28.885], ["M9", 1068.600, 28.885], ["M9", 1073.488, 28.885], ["M9", 1089.400, 28.885], ["M9", 1094.600, 28.885], ["M9", 1063.400, 34.085], ["M9", 1068.600, 34.085], ["M9", 1073.488, 34.085], ["M9", 1089.400, 34.085], ["M9", 1094.600, 34.085], ["M9", 1063.400, 39.285], ["M9", 1068.600, 39.285], ["M9", 1073.488, 39.285], ["M9", 1089.400, 39.285], ["M9", 1094.600, 39.285], ["M9", 1063.400, 44.485], ["M9", 1068.600, 44.485], ["M9", 1073.488, 44.485], ["M9", 1089.400, 44.485], ["M9", 1094.600, 44.485], ["M9", 1063.400, 49.685], ["M9", 1068.600, 49.685], ["M9", 1073.488, 49.685], ["M9", 1089.400, 49.685], ["M9", 1094.600, 49.685], ["M9", 1063.400, 54.885], ["M9", 1068.600, 54.885], ["M9", 1073.488, 54.885], ["M9", 1089.400, 54.885], ["M9", 1094.600, 54.885], ["M9", 1136.200, 83.355], ["M9", 1141.400, 83.355], ["M9", 1146.600, 83.355], ["M9", 1151.800, 83.355], ["M9", 1157.000, 83.355], ["M9", 1162.200, 83.355], ["M9", 1167.400, 83.355], ["M9", 1172.600, 83.355], ["M9", 1136.200, 88.555], ["M9", 1141.400, 88.555], ["M9", 1146.600, 88.555], ["M9", 1151.800, 88.555], ["M9", 1157.000, 88.555], ["M9", 1162.200, 88.555], ["M9", 1167.400, 88.555], ["M9", 1172.600, 88.555], ["M9", 1136.200, 93.755], ["M9", 1141.400, 93.755], ["M9", 1146.600, 93.755], ["M9", 1151.800, 93.755], ["M9", 1157.000, 93.755], ["M9", 1162.200, 93.755], ["M9", 1167.400, 93.755], ["M9", 1172.600, 93.755], ["M9", 1136.200, 98.955], ["M9", 1141.400, 98.955], ["M9", 1146.600, 98.955], ["M9", 1151.800, 98.955], ["M9", 1157.000, 98.955], ["M9", 1162.200, 98.955], ["M9", 1167.400, 98.955], ["M9", 1172.600, 98.955], ["M9", 1136.200, 104.155], ["M9", 1141.400, 104.155], ["M9", 1146.600, 104.155], ["M9", 1151.800, 104.155], ["M9", 1157.000, 104.155], ["M9", 1162.200, 104.155], ["M9", 1167.400, 104.155], ["M9", 1172.600, 104.155], ["M9", 1136.200, 109.355], ["M9", 1141.400, 109.355], ["M9", 1146.600, 109.355], ["M9", 1151.800, 109.355], ["M9", 1157.000, 109.355], ["M9", 1162.200, 109.355], ["M9", 1167.400, 109.355], ["M9", 1172.600, 109.355], ["M9", 1136.200, 114.555], ["M9", 1141.400, 114.555], ["M9", 1146.600, 114.555], ["M9", 1151.800, 114.555], ["M9", 1157.000, 114.555], ["M9", 1162.200, 114.555], ["M9", 1167.400, 114.555], ["M9", 1172.600, 114.555], ["M9", 1214.200, 23.685], ["M9", 1219.400, 23.685], ["M9", 1224.488, 23.685], ["M9", 1214.200, 28.885], ["M9", 1219.400, 28.885], ["M9", 1224.488, 28.885], ["M9", 1214.200, 34.085], ["M9", 1219.400, 34.085], ["M9", 1224.488, 34.085], ["M9", 1214.200, 39.285], ["M9", 1219.400, 39.285], ["M9", 1224.488, 39.285], ["M9", 1214.200, 44.485], ["M9", 1219.400, 44.485], ["M9", 1224.488, 44.485], ["M9", 1214.200, 49.685], ["M9", 1219.400, 49.685], ["M9", 1224.488, 49.685], ["M9", 1214.200, 54.885], ["M9", 1219.400, 54.885], ["M9", 1224.488, 54.885]]
