# Written by flow/top/bumps.py from the power grid: feed points under each bump.
[power.sources]
VDD = [["M9", 135.200, 83.355], ["M9", 140.400, 83.355], ["M9", 145.600, 83.355], ["M9", 150.800, 83.355], ["M9", 156.000, 83.355], ["M9", 161.200, 83.355], ["M9", 166.400, 83.355], ["M9", 135.200, 88.555], ["M9", 140.400, 88.555], ["M9", 145.600, 88.555], ["M9", 150.800, 88.555], ["M9", 156.000, 88.555], ["M9", 161.200, 88.555], ["M9", 166.400, 88.555], ["M9", 135.200, 93.755], ["M9", 140.400, 93.755], ["M9", 145.600, 93.755], ["M9", 150.800, 93.755], ["M9", 156.000, 93.755], ["M9", 161.200, 93.755], ["M9", 166.400, 93.755], ["M9", 135.200, 98.955], ["M9", 140.400, 98.955], ["M9", 145.600, 98.955], ["M9", 150.800, 98.955], ["M9", 156.000, 98.955], ["M9", 161.200, 98.955], ["M9", 166.400, 98.955], ["M9", 135.200, 104.155], ["M9", 140.400, 104.155], ["M9", 145.600, 104.155], ["M9", 150.800, 104.155], ["M9", 156.000, 104.155], ["M9", 161.200, 104.155], ["M9", 166.400, 104.155], ["M9", 135.200, 109.355], ["M9", 140.400, 109.355], ["M9", 145.600, 109.355], ["M9", 150.800, 109.355], ["M9", 156.000, 109.355], ["M9", 161.200, 109.355], ["M9", 166.400, 109.355], ["M9", 135.200, 114.555], ["M9", 140.400, 114.555], ["M9", 145.600, 114.555], ["M9", 150.800, 114.555], ["M9", 156.000, 114.555], ["M9", 161.200, 114.555], ["M9", 166.400, 114.555], ["M9", 286.000, 83.355], ["M9", 291.200, 83.355], ["M9", 296.400, 83.355], ["M9", 301.600, 83.355], ["M9", 306.800, 83.355], ["M9", 312.000, 83.355], ["M9", 317.200, 83.355], ["M9", 286.000, 88.555], ["M9", 291.200, 88.555], ["M9", 296.400, 88.555], ["M9", 301.600, 88.555], ["M9", 306.800, 88.555], ["M9", 312.000, 88.555], ["M9", 317.200, 88.555], ["M9", 286.000, 93.755], ["M9", 291.200, 93.755], ["M9", 296.400, 93.755], ["M9", 301.600, 93.755], ["M9", 306.800, 93.755], ["M9", 312.000, 93.755], ["M9", 317.200, 93.755], ["M9", 286.000, 98.955], ["M9", 291.200, 98.955], ["M9", 296.400, 98.955], ["M9", 301.600, 98.955], ["M9", 306.800, 98.955], ["M9", 312.000, 98.955], ["M9", 317.200, 98.955], ["M9", 286.000, 104.155], ["M9", 291.200, 104.155], ["M9", 296.400, 104.155], ["M9", 301.600, 104.155], ["M9", 306.800, 104.155], ["M9", 312.000, 104.155], ["M9", 317.200, 104.155], ["M9", 286.000, 109.355], ["M9", 291.200, 109.355], ["M9", 296.400, 109.355], ["M9", 301.600, 109.355], ["M9", 306.800, 109.355], ["M9", 312.000, 109.355], ["M9", 317.200, 109.355], ["M9", 286.000, 114.555], ["M9", 291.200, 114.555], ["M9", 296.400, 114.555], ["M9", 301.600, 114.555], ["M9", 306.800, 114.555], ["M9", 312.000, 114.555], ["M9", 317.200, 114.555], ["M9", 436.800, 83.355], ["M9", 442.000, 83.355], ["M9", 447.200, 83.355], ["M9", 452.400, 83.355], ["M9", 457.600, 83.355], ["M9", 462.800, 83.355], ["M9", 468.000, 83.355], ["M9", 473.200, 83.355], ["M9", 436.800, 88.555], ["M9", 442.000, 88.555], ["M9", 447.200, 88.555], ["M9", 452.400, 88.555], ["M9", 457.600, 88.555], ["M9", 462.800, 88.555], ["M9", 468.000, 88.555], ["M9", 473.200, 88.555], ["M9", 436.800, 93.755], ["M9", 442.000, 93.755], ["M9", 447.200, 93.755], ["M9", 452.400, 93.755], ["M9", 457.600, 93.755], ["M9", 462.800, 93.755], ["M9", 468.000, 93.755], ["M9", 473.200, 93.755], ["M9", 436.800, 98.955], ["M9", 442.000, 98.955], ["M9", 447.200, 98.955], ["M9", 452.400, 98.955], ["M9", 457.600, 98.955], ["M9", 462.800, 98.955], ["M9", 468.000, 98.955], ["M9", 473.200, 98.955], ["M9", 436.800, 104.155], ["M9", 442.000, 104.155], ["M9", 447.200, 104.155], ["M9", 452.400, 104.155], ["M9", 457.600, 104.155], ["M9", 462.800, 104.155], ["M9", 468.000, 104.155], ["M9", 473.200, 104.155], ["M9", 436.800, 109.355], ["M9", 442.000, 109.355], ["M9", 447.200, 109.355], ["M9", 452.400, 109.355], ["M9", 457.600, 109.355], ["M9", 462.800, 109.355], ["M9", 468.000, 109.355], ["M9", 473.200, 109.355], ["M9", 436.800, 114.555], ["M9", 442.000, 114.555], ["M9", 447.200, 114.555], ["M9", 452.400, 114.555], ["M9", 457.600, 114.555], ["M9", 462.800, 114.555], ["M9", 468.000, 114.555], ["M9", 473.200, 114.555], ["M9", 587.600, 83.355], ["M9", 592.800, 83.355], ["M9", 598.000, 83.355], ["M9", 603.200, 83.355], ["M9", 608.400, 83.355], ["M9", 613.600, 83.355], ["M9", 618.800, 83.355], ["M9", 624.000, 83.355], ["M9", 587.600, 88.555], ["M9", 592.800, 88.555], ["M9", 598.000, 88.555], ["M9", 603.200, 88.555], ["M9", 608.400, 88.555], ["M9", 613.600, 88.555], ["M9", 618.800, 88.555], ["M9", 624.000, 88.555], ["M9", 587.600, 93.755], ["M9", 592.800, 93.755], ["M9", 598.000, 93.755], ["M9", 603.200, 93.755], ["M9", 608.400, 93.755], ["M9", 613.600, 93.755], ["M9", 618.800, 93.755], ["M9", 624.000, 93.755], ["M9", 587.600, 98.955], ["M9", 592.800, 98.955], ["M9", 598.000, 98.955], ["M9", 603.200, 98.955], ["M9", 608.400, 98.955], ["M9", 613.600, 98.955], ["M9", 618.800, 98.955], ["M9", 624.000, 98.955], ["M9", 587.600, 104.155], ["M9", 592.800, 104.155], ["M9", 598.000, 104.155], ["M9", 603.200, 104.155], ["M9", 608.400, 104.155], ["M9", 613.600, 104.155], ["M9", 618.800, 104.155], ["M9", 624.000, 104.155], ["M9", 587.600, 109.355], ["M9", 592.800, 109.355], ["M9", 598.000, 109.355], ["M9", 603.200, 109.355], ["M9", 608.400, 109.355], ["M9", 613.600, 109.355], ["M9", 618.800, 109.355], ["M9", 624.000, 109.355], ["M9", 587.600, 114.555], ["M9", 592.800, 114.555], ["M9", 598.000, 114.555], ["M9", 603.200, 114.555], ["M9", 608.400, 114.555], ["M9", 613.600, 114.555], ["M9", 618.800, 114.555], ["M9", 624.000, 114.555], ["M9", 738.400, 83.355], ["M9", 743.600, 83.355], ["M9", 748.800, 83.355], ["M9", 754.000, 83.355], ["M9", 759.200, 83.355], ["M9", 764.400, 83.355], ["M9", 769.600, 83.355], ["M9", 774.800, 83.355], ["M9", 738.400, 88.555], ["M9", 743.600, 88.555], ["M9", 748.800, 88.555], ["M9", 754.000, 88.555], ["M9", 759.200, 88.555], ["M9", 764.400, 88.555], ["M9", 769.600, 88.555], ["M9", 774.800, 88.555], ["M9", 738.400, 93.755], ["M9", 743.600, 93.755], ["M9", 748.800, 93.755], ["M9", 754.000, 93.755], ["M9", 759.200, 93.755], ["M9", 764.400, 93.755], ["M9", 769.600, 93.755], ["M9", 774.800, 93.755], ["M9", 738.400, 98.955], ["M9", 743.600, 98.955], ["M9", 748.800, 98.955], ["M9", 754.000, 98.955], ["M9", 759.200, 98.955], ["M9", 764.400, 98.955], ["M9", 769.600, 98.955], ["M9", 774.800, 98.955], ["M9", 738.400, 104.155], ["M9", 743.600, 104.155], ["M9", 748.800, 104.155], ["M9", 754.000, 104.155], ["M9", 759.200, 104.155], ["M9", 764.400, 104.155], ["M9", 769.600, 104.155], ["M9", 774.800, 104.155], ["M9", 738.400, 109.355], ["M9", 743.600, 109.355], ["M9", 748.800, 109.355], ["M9", 754.000, 109.355], ["M9", 759.200, 109.355], ["M9", 764.400, 109.355], ["M9", 769.600, 109.355], ["M9", 774.800, 109.355], ["M9", 738.400, 114.555], ["M9", 743.600, 114.555], ["M9", 748.800, 114.555], ["M9", 754.000, 114.555], ["M9", 759.200, 114.555], ["M9", 764.400, 114.555], ["M9", 769.600, 114.555], ["M9", 774.800, 114.555], ["M9", 889.200, 83.355], ["M9", 894.400, 83.355], ["M9", 899.600, 83.355], ["M9", 904.800, 83.355], ["M9", 910.000, 83.355], ["M9", 915.200, 83.355], ["M9", 920.400, 83.355], ["M9", 925.600, 83.355], ["M9", 889.200, 88.555], ["M9", 894.400, 88.555], ["M9", 899.600, 88.555], ["M9", 904.800, 88.555], ["M9", 910.000, 88.555], ["M9", 915.200, 88.555], ["M9", 920.400, 88.555], ["M9", 925.600, 88.555], ["M9", 889.200, 93.755], ["M9", 894.400, 93.755], ["M9", 899.600, 93.755], ["M9", 904.800, 93.755], ["M9", 910.000, 93.755], ["M9", 915.200, 93.755], ["M9", 920.400, 93.755], ["M9", 925.600, 93.755], ["M9", 889.200, 98.955], ["M9", 894.400, 98.955], ["M9", 899.600, 98.955], ["M9", 904.800, 98.955], ["M9", 910.000, 98.955], ["M9", 915.200, 98.955], ["M9", 920.400, 98.955], ["M9", 925.600, 98.955], ["M9", 889.200, 104.155], ["M9", 894.400, 104.155], ["M9", 899.600, 104.155], ["M9", 904.800, 104.155], ["M9", 910.000, 104.155], ["M9", 915.200, 104.155], ["M9", 920.400, 104.155], ["M9", 925.600, 104.155], ["M9", 889.200, 109.355], ["M9", 894.400, 109.355], ["M9", 899.600, 109.355], ["M9", 904.800, 109.355], ["M9", 910.000, 109.355], ["M9", 915.200, 109.355], ["M9", 920.400, 109.355], ["M9", 925.600, 109.355], ["M9", 889.200, 114.555], ["M9", 894.400, 114.555], ["M9", 899.600, 114.555], ["M9", 904.800, 114.555], ["M9", 910.000, 114.555], ["M9", 915.200, 114.555], ["M9", 920.400, 114.555], ["M9", 925.600, 114.555], ["M9", 1040.000, 83.355], ["M9", 1045.200, 83.355], ["M9", 1050.400, 83.355], ["M9", 1055.600, 83.355], ["M9", 1060.800, 83.355], ["M9", 1066.000, 83.355], ["M9", 1071.200, 83.355], ["M9", 1076.400, 83.355], ["M9", 1040.000, 88.555], ["M9", 1045.200, 88.555], ["M9", 1050.400, 88.555], ["M9", 1055.600, 88.555], ["M9", 1060.800, 88.555], ["M9", 1066.000, 88.555], ["M9", 1071.200, 88.555], ["M9", 1076.400, 88.555], ["M9", 1040.000, 93.755], ["M9", 1045.200, 93.755], ["M9", 1050.400, 93.755], ["M9", 1055.600, 93.755], ["M9", 1060.800, 93.755], ["M9", 1066.000, 93.755], ["M9", 1071.200, 93.755], ["M9", 1076.400, 93.755], ["M9", 1040.000, 98.955], ["M9", 1045.200, 98.955], ["M9", 1050.400, 98.955], ["M9", 1055.600, 98.955], ["M9", 1060.800, 98.955], ["M9", 1066.000, 98.955], ["M9", 1071.200, 98.955], ["M9", 1076.400, 98.955], ["M9", 1040.000, 104.155], ["M9", 1045.200, 104.155], ["M9", 1050.400, 104.155], ["M9", 1055.600, 104.155], ["M9", 1060.800, 104.155], ["M9", 1066.000, 104.155], ["M9", 1071.200, 104.155], ["M9", 1076.400, 104.155], ["M9", 1040.000, 109.355], ["M9", 1045.200, 109.355], ["M9", 1050.400, 109.355], ["M9", 1055.600, 109.355], ["M9", 1060.800, 109.355], ["M9", 1066.000, 109.355], ["M9", 1071.200, 109.355], ["M9", 1076.400, 109.355], ["M9", 1040.000, 114.555], ["M9", 1045.200, 114.555], ["M9", 1050.400, 114.555], ["M9", 1055.600, 114.555], ["M9", 1060.800, 114.555], ["M9", 1066.000, 114.555], ["M9", 1071.200, 114.555], ["M9", 1076.400, 114.555]]
VDD_VEC = [["M9", 57.200, 23.685], ["M9", 62.400, 23.685], ["M9", 67.600, 23.685], ["M9", 72.800, 23.685], ["M9", 78.000, 23.685], ["M9", 83.200, 23.685], ["M9", 88.400, 23.685], ["M9", 93.600, 23.685], ["M9", 57.200, 28.885], ["M9", 62.400, 28.885], ["M9", 67.600, 28.885], ["M9", 72.800, 28.885], ["M9", 78.000, 28.885], ["M9", 83.200, 28.885], ["M9", 88.400, 28.885], ["M9", 93.600, 28.885], ["M9", 57.200, 34.085], ["M9", 62.400, 34.085], ["M9", 67.600, 34.085], ["M9", 72.800, 34.085], ["M9", 78.000, 34.085], ["M9", 83.200, 34.085], ["M9", 88.400, 34.085], ["M9", 93.600, 34.085], ["M9", 57.200, 39.285], ["M9", 62.400, 39.285], ["M9", 67.600, 39.285], ["M9", 72.800, 39.285], ["M9", 78.000, 39.285], ["M9", 83.200, 39.285], ["M9", 88.400, 39.285], ["M9", 93.600, 39.285], ["M9", 57.200, 44.485], ["M9", 62.400, 44.485], ["M9", 67.600, 44.485], ["M9", 72.800, 44.485], ["M9", 78.000, 44.485], ["M9", 83.200, 44.485], ["M9", 88.400, 44.485], ["M9", 93.600, 44.485], ["M9", 57.200, 49.685], ["M9", 62.400, 49.685], ["M9", 67.600, 49.685], ["M9", 72.800, 49.685], ["M9", 78.000, 49.685], ["M9", 83.200, 49.685], ["M9", 88.400, 49.685], ["M9", 93.600, 49.685], ["M9", 57.200, 54.885], ["M9", 62.400, 54.885], ["M9", 67.600, 54.885], ["M9", 72.800, 54.885], ["M9", 78.000, 54.885], ["M9", 83.200, 54.885], ["M9", 88.400, 54.885], ["M9", 93.600, 54.885], ["M9", 208.000, 23.685], ["M9", 213.200, 23.685], ["M9", 218.400, 23.685], ["M9", 223.600, 23.685], ["M9", 228.800, 23.685], ["M9", 234.000, 23.685], ["M9", 239.200, 23.685], ["M9", 244.400, 23.685], ["M9", 208.000, 28.885], ["M9", 213.200, 28.885], ["M9", 218.400, 28.885], ["M9", 223.600, 28.885], ["M9", 228.800, 28.885], ["M9", 234.000, 28.885], ["M9", 239.200, 28.885], ["M9", 244.400, 28.885], ["M9", 208.000, 34.085], ["M9", 213.200, 34.085], ["M9", 218.400, 34.085], ["M9", 223.600, 34.085], ["M9", 228.800, 34.085], ["M9", 234.000, 34.085], ["M9", 239.200, 34.085], ["M9", 244.400, 34.085], ["M9", 208.000, 39.285], ["M9", 213.200, 39.285], ["M9", 218.400, 39.285], ["M9", 223.600, 39.285], ["M9", 228.800, 39.285], ["M9", 234.000, 39.285], ["M9", 239.200, 39.285], ["M9", 244.400, 39.285], ["M9", 208.000, 44.485], ["M9", 213.200, 44.485], ["M9", 218.400, 44.485], ["M9", 223.600, 44.485], ["M9", 228.800, 44.485], ["M9", 234.000, 44.485], ["M9", 239.200, 44.485], ["M9", 244.400, 44.485], ["M9", 208.000, 49.685], ["M9", 213.200, 49.685], ["M9", 218.400, 49.685], ["M9", 223.600, 49.685], ["M9", 228.800, 49.685], ["M9", 234.000, 49.685], ["M9", 239.200, 49.685], ["M9", 244.400, 49.685], ["M9", 208.000, 54.885], ["M9", 213.200, 54.885], ["M9", 218.400, 54.885], ["M9", 223.600, 54.885], ["M9", 228.800, 54.885], ["M9", 234.000, 54.885], ["M9", 239.200, 54.885], ["M9", 244.400, 54.885], ["M9", 358.800, 23.685], ["M9", 364.000, 23.685], ["M9", 369.200, 23.685], ["M9", 374.400, 23.685], ["M9", 379.600, 23.685], ["M9", 384.800, 23.685], ["M9", 390.000, 23.685], ["M9", 395.200, 23.685], ["M9", 358.800, 28.885], ["M9", 364.000, 28.885], ["M9", 369.200, 28.885], ["M9", 374.400, 28.885], ["M9", 379.600, 28.885], ["M9", 384.800, 28.885], ["M9", 390.000, 28.885], ["M9", 395.200, 28.885], ["M9", 358.800, 34.085], ["M9", 364.000, 34.085], ["M9", 369.200, 34.085], ["M9", 374.400, 34.085], ["M9", 379.600, 34.085], ["M9", 384.800, 34.085], ["M9", 390.000, 34.085], ["M9", 395.200, 34.085], ["M9", 358.800, 39.285], ["M9", 364.000, 39.285], ["M9", 369.200, 39.285], ["M9", 374.400, 39.285], ["M9", 379.600, 39.285], ["M9", 384.800, 39.285], ["M9", 390.000, 39.285], ["M9", 395.200, 39.285], ["M9", 358.800, 44.485], ["M9", 364.000, 44.485], ["M9", 369.200, 44.485], ["M9", 374.400, 44.485], ["M9", 379.600, 44.485], ["M9", 384.800, 44.485], ["M9", 390.000, 44.485], ["M9", 395.200, 44.485], ["M9", 358.800, 49.685], ["M9", 364.000, 49.685], ["M9", 369.200, 49.685], ["M9", 374.400, 49.685], ["M9", 379.600, 49.685], ["M9", 384.800, 49.685], ["M9", 390.000, 49.685], ["M9", 395.200, 49.685], ["M9", 358.800, 54.885], ["M9", 364.000, 54.885], ["M9", 369.200, 54.885], ["M9", 374.400, 54.885], ["M9", 379.600, 54.885], ["M9", 384.800, 54.885], ["M9", 390.000, 54.885], ["M9", 395.200, 54.885], ["M9", 509.600, 23.685], ["M9", 514.800, 23.685], ["M9", 520.000, 23.685], ["M9", 525.200, 23.685], ["M9", 530.400, 23.685], ["M9", 535.600, 23.685], ["M9", 540.800, 23.685], ["M9", 546.000, 23.685], ["M9", 509.600, 28.885], ["M9", 514.800, 28.885], ["M9", 520.000, 28.885], ["M9", 525.200, 28.885], ["M9", 530.400, 28.885], ["M9", 535.600, 28.885], ["M9", 540.800, 28.885], ["M9", 546.000, 28.885], ["M9", 509.600, 34.085], ["M9", 514.800, 34.085], ["M9", 520.000, 34.085], ["M9", 525.200, 34.085], ["M9", 530.400, 34.085], ["M9", 535.600, 34.085], ["M9", 540.800, 34.085], ["M9", 546.000, 34.085], ["M9", 509.600, 39.285], ["M9", 514.800, 39.285], ["M9", 520.000, 39.285], ["M9", 525.200, 39.285], ["M9", 530.400, 39.285], ["M9", 535.600, 39.285], ["M9", 540.800, 39.285], ["M9", 546.000, 39.285], ["M9", 509.600, 44.485], ["M9", 514.800, 44.485], ["M9", 520.000, 44.485], ["M9", 525.200, 44.485], ["M9", 530.400, 44.485], ["M9", 535.600, 44.485], ["M9", 540.800, 44.485], ["M9", 546.000, 44.485], ["M9", 509.600, 49.685], ["M9", 514.800, 49.685], ["M9", 520.000, 49.685], ["M9", 525.200, 49.685], ["M9", 530.400, 49.685], ["M9", 535.600, 49.685], ["M9", 540.800, 49.685], ["M9", 546.000, 49.685], ["M9", 509.600, 54.885], ["M9", 514.800, 54.885], ["M9", 520.000, 54.885], ["M9", 525.200, 54.885], ["M9", 530.400, 54.885], ["M9", 535.600, 54.885], ["M9", 540.800, 54.885], ["M9", 546.000, 54.885], ["M9", 660.400, 23.685], ["M9", 665.600, 23.685], ["M9", 670.800, 23.685], ["M9", 676.000, 23.685], ["M9", 681.200, 23.685], ["M9", 686.400, 23.685], ["M9", 691.600, 23.685], ["M9", 696.800, 23.685], ["M9", 660.400, 28.885], ["M9", 665.600, 28.885], ["M9", 670.800, 28.885], ["M9", 676.000, 28.885], ["M9", 681.200, 28.885], ["M9", 686.400, 28.885], ["M9", 691.600, 28.885], ["M9", 696.800, 28.885], ["M9", 660.400, 34.085], ["M9", 665.600, 34.085], ["M9", 670.800, 34.085], ["M9", 676.000, 34.085], ["M9", 681.200, 34.085], ["M9", 686.400, 34.085], ["M9", 691.600, 34.085], ["M9", 696.800, 34.085], ["M9", 660.400, 39.285], ["M9", 665.600, 39.285], ["M9", 670.800, 39.285], ["M9", 676.000, 39.285], ["M9", 681.200, 39.285], ["M9", 686.400, 39.285], ["M9", 691.600, 39.285], ["M9", 696.800, 39.285], ["M9", 660.400, 44.485], ["M9", 665.600, 44.485], ["M9", 670.800, 44.485], ["M9", 676.000, 44.485], ["M9", 681.200, 44.485], ["M9", 686.400, 44.485], ["M9", 691.600, 44.485], ["M9", 696.800, 44.485], ["M9", 660.400, 49.685], ["M9", 665.600, 49.685], ["M9", 670.800, 49.685], ["M9", 676.000, 49.685], ["M9", 681.200, 49.685], ["M9", 686.400, 49.685], ["M9", 691.600, 49.685], ["M9", 696.800, 49.685], ["M9", 660.400, 54.885], ["M9", 665.600, 54.885], ["M9", 670.800, 54.885], ["M9", 676.000, 54.885], ["M9", 681.200, 54.885], ["M9", 686.400, 54.885], ["M9", 691.600, 54.885], ["M9", 696.800, 54.885], ["M9", 816.400, 23.685], ["M9", 821.600, 23.685], ["M9", 826.800, 23.685], ["M9", 832.000, 23.685], ["M9", 837.200, 23.685], ["M9", 842.400, 23.685], ["M9", 847.600, 23.685], ["M9", 816.400, 28.885], ["M9", 821.600, 28.885], ["M9", 826.800, 28.885], ["M9", 832.000, 28.885], ["M9", 837.200, 28.885], ["M9", 842.400, 28.885], ["M9", 847.600, 28.885], ["M9", 816.400, 34.085], ["M9", 821.600, 34.085], ["M9", 826.800, 34.085], ["M9", 832.000, 34.085], ["M9", 837.200, 34.085], ["M9", 842.400, 34.085], ["M9", 847.600, 34.085], ["M9", 816.400, 39.285], ["M9", 821.600, 39.285], ["M9", 826.800, 39.285], ["M9", 832.000, 39.285], ["M9", 837.200, 39.285], ["M9", 842.400, 39.285], ["M9", 847.600, 39.285], ["M9", 816.400, 44.485], ["M9", 821.600, 44.485], ["M9", 826.800, 44.485], ["M9", 832.000, 44.485], ["M9", 837.200, 44.485], ["M9", 842.400, 44.485], ["M9", 847.600, 44.485], ["M9", 816.400, 49.685], ["M9", 821.600, 49.685], ["M9", 826.800, 49.685], ["M9", 832.000, 49.685], ["M9", 837.200, 49.685], ["M9", 842.400, 49.685], ["M9", 847.600, 49.685], ["M9", 816.400, 54.885], ["M9", 821.600, 54.885], ["M9", 826.800, 54.885], ["M9", 832.000, 54.885], ["M9", 837.200, 54.885], ["M9", 842.400, 54.885], ["M9", 847.600, 54.885], ["M9", 967.200, 23.685], ["M9", 972.400, 23.685], ["M9", 977.600, 23.685], ["M9", 982.800, 23.685], ["M9", 988.000, 23.685], ["M9", 993.200, 23.685], ["M9", 998.400, 23.685], ["M9", 967.200, 28.885], ["M9", 972.400, 28.885], ["M9", 977.600, 28.885], ["M9", 982.800, 28.885], ["M9", 988.000, 28.885], ["M9", 993.200, 28.885], ["M9", 998.400, 28.885], ["M9", 967.200, 34.085], ["M9", 972.400, 34.085], ["M9", 977.600, 34.085], ["M9", 982.800, 34.085], ["M9", 988.000, 34.085], ["M9", 993.200, 34.085], ["M9", 998.400, 34.085], ["M9", 967.200, 39.285], ["M9", 972.400, 39.285], ["M9", 977.600, 39.285], ["M9", 982.800, 39.285], ["M9", 988.000, 39.285], ["M9", 993.200, 39.285], ["M9", 998.400, 39.285], ["M9", 967.200, 44.485], ["M9", 972.400, 44.485], ["M9", 977.600, 44.485], ["M9", 982.800, 44.485], ["M9", 988.000, 44.485], ["M9", 993.200, 44.485], ["M9", 998.400, 44.485], ["M9", 967.200, 49.685], ["M9", 972.400, 49.685], ["M9", 977.600, 49.685], ["M9", 982.800, 49.685], ["M9", 988.000, 49.685], ["M9", 993.200, 49.685], ["M9", 998.400, 49.685], ["M9", 967.200, 54.885], ["M9", 972.400, 54.885], ["M9", 977.600, 54.885], ["M9", 982.800, 54.885], ["M9", 988.000, 54.885], ["M9", 993.200, 54.885], ["M9", 998.400, 54.885], ["M9", 1118.000, 23.685], ["M9", 1123.200, 23.685], ["M9", 1128.400, 23.685], ["M9", 1133.600, 23.685], ["M9", 1138.800, 23.685], ["M9", 1144.000, 23.685], ["M9", 1149.200, 23.685], ["M9", 1118.000, 28.885], ["M9", 1123.200, 28.885], ["M9", 1128.400, 28.885], ["M9", 1133.600, 28.885], ["M9", 1138.800, 28.885], ["M9", 1144.000, 28.885], ["M9", 1149.200, 28.885], ["M9", 1118.000, 34.085], ["M9", 1123.200, 34.085], ["M9", 1128.400, 34.085], ["M9", 1133.600, 34.085], ["M9", 1138.800, 34.085], ["M9", 1144.000, 34.085], ["M9", 1149.200, 34.085], ["M9", 1118.000, 39.285], ["M9", 1123.200, 39.285], ["M9", 1128.400, 39.285], ["M9", 1133.600, 39.285], ["M9", 1138.800, 39.285], ["M9", 1144.000, 39.285], ["M9", 1149.200, 39.285], ["M9", 1118.000, 44.485], ["M9", 1123.200, 44.485], ["M9", 1128.400, 44.485], ["M9", 1133.600, 44.485], ["M9", 1138.800, 44.485], ["M9", 1144.000, 44.485], ["M9", 1149.200, 44.485], ["M9", 1118.000, 49.685], ["M9", 1123.200, 49.685], ["M9", 1128.400, 49.685], ["M9", 1133.600, 49.685], ["M9", 1138.800, 49.685], ["M9", 1144.000, 49.685], ["M9", 1149.200, 49.685], ["M9", 1118.000, 54.885], ["M9", 1123.200, 54.885], ["M9", 1128.400, 54.885], ["M9", 1133.600, 54.885], ["M9", 1138.800, 54.885], ["M9", 1144.000, 54.885], ["M9", 1149.200, 54.885]]
VSS = [["M9", 59.800, 83.355], ["M9", 65.000, 83.355], ["M9", 70.200, 83.355], ["M9", 75.400, 83.355], ["M9", 80.600, 83.355], ["M9", 85.800, 83.355], ["M9", 91.000, 83.355], ["M9", 59.800, 88.555], ["M9", 65.000, 88.555], ["M9", 70.200, 88.555], ["M9", 75.400, 88.555], ["M9", 80.600, 88.555], ["M9", 85.800, 88.555], ["M9", 91.000, 88.555], ["M9", 59.800, 93.755], ["M9", 65.000, 93.755], ["M9", 70.200, 93.755], ["M9", 75.400, 93.755], ["M9", 80.600, 93.755], ["M9", 85.800, 93.755], ["M9", 91.000, 93.755], ["M9", 59.800, 98.955], ["M9", 65.000, 98.955], ["M9", 70.200, 98.955], ["M9", 75.400, 98.955], ["M9", 80.600, 98.955], ["M9", 85.800, 98.955], ["M9", 91.000, 98.955], ["M9", 59.800, 104.155], ["M9", 65.000, 104.155], ["M9", 70.200, 104.155], ["M9", 75.400, 104.155], ["M9", 80.600, 104.155], ["M9", 85.800, 104.155], ["M9", 91.000, 104.155], ["M9", 59.800, 109.355], ["M9", 65.000, 109.355], ["M9", 70.200, 109.355], ["M9", 75.400, 109.355], ["M9", 80.600, 109.355], ["M9", 85.800, 109.355], ["M9", 91.000, 109.355], ["M9", 59.800, 114.555], ["M9", 65.000, 114.555], ["M9", 70.200, 114.555], ["M9", 75.400, 114.555], ["M9", 80.600, 114.555], ["M9", 85.800, 114.555], ["M9", 91.000, 114.555], ["M9", 132.600, 23.685], ["M9", 137.800, 23.685], ["M9", 143.000, 23.685], ["M9", 158.600, 23.685], ["M9", 163.800, 23.685], ["M9", 169.000, 23.685], ["M9", 132.600, 28.885], ["M9", 137.800, 28.885], ["M9", 143.000, 28.885], ["M9", 158.600, 28.885], ["M9", 163.800, 28.885], ["M9", 169.000, 28.885], ["M9", 132.600, 34.085], ["M9", 137.800, 34.085], ["M9", 143.000, 34.085], ["M9", 158.600, 34.085], ["M9", 163.800, 34.085], ["M9", 169.000, 34.085], ["M9", 132.600, 39.285], ["M9", 137.800, 39.285], ["M9", 143.000, 39.285], ["M9", 158.600, 39.285], ["M9", 163.800, 39.285], ["M9", 169.000, 39.285], ["M9", 132.600, 44.485], ["M9", 137.800, 44.485], ["M9", 143.000, 44.485], ["M9", 158.600, 44.485], ["M9", 163.800, 44.485], ["M9", 169.000, 44.485], ["M9", 132.600, 49.685], ["M9", 137.800, 49.685], ["M9", 143.000, 49.685], ["M9", 158.600, 49.685], ["M9", 163.800, 49.685], ["M9", 169.000, 49.685], ["M9", 132.600, 54.885], ["M9", 137.800, 54.885], ["M9", 143.000, 54.885], ["M9", 158.600, 54.885], ["M9", 163.800, 54.885], ["M9", 169.000, 54.885], ["M9", 210.600, 83.355], ["M9", 215.800, 83.355], ["M9", 221.000, 83.355], ["M9", 226.200, 83.355], ["M9", 231.400, 83.355], ["M9", 236.600, 83.355], ["M9", 241.800, 83.355], ["M9", 210.600, 88.555], ["M9", 215.800, 88.555], ["M9", 221.000, 88.555], ["M9", 226.200, 88.555], ["M9", 231.400, 88.555], ["M9", 236.600, 88.555], ["M9", 241.800, 88.555], ["M9", 210.600, 93.755], ["M9", 215.800, 93.755], ["M9", 221.000, 93.755], ["M9", 226.200, 93.755], ["M9", 231.400, 93.755], ["M9", 236.600, 93.755], ["M9", 241.800, 93.755], ["M9", 210.600, 98.955], ["M9", 215.800, 98.955], ["M9", 221.000, 98.955], ["M9", 226.200, 98.955], ["M9", 231.400, 98.955], ["M9", 236.600, 98.955], ["M9", 241.800, 98.955], ["M9", 210.600, 104.155], ["M9", 215.800, 104.155], ["M9", 221.000, 104.155], ["M9", 226.200, 104.155], ["M9", 231.400, 104.155], ["M9", 236.600, 104.155], ["M9", 241.800, 104.155], ["M9", 210.600, 109.355], ["M9", 215.800, 109.355], ["M9", 221.000, 109.355], ["M9", 226.200, 109.355], ["M9", 231.400, 109.355], ["M9", 236.600, 109.355], ["M9", 241.800, 109.355], ["M9", 210.600, 114.555], ["M9", 215.800, 114.555], ["M9", 221.000, 114.555], ["M9", 226.200, 114.555], ["M9", 231.400, 114.555], ["M9", 236.600, 114.555], ["M9", 241.800, 114.555], ["M9", 283.400, 23.685], ["M9", 288.600, 23.685], ["M9", 293.800, 23.685], ["M9", 309.400, 23.685], ["M9", 314.600, 23.685], ["M9", 319.800, 23.685], ["M9", 283.400, 28.885], ["M9", 288.600, 28.885], ["M9", 293.800, 28.885], ["M9", 309.400, 28.885], ["M9", 314.600, 28.885], ["M9", 319.800, 28.885], ["M9", 283.400, 34.085], ["M9", 288.600, 34.085], ["M9", 293.800, 34.085], ["M9", 309.400, 34.085], ["M9", 314.600, 34.085], ["M9", 319.800, 34.085], ["M9", 283.400, 39.285], ["M9", 288.600, 39.285], ["M9", 293.800, 39.285], ["M9", 309.400, 39.285], ["M9", 314.600, 39.285], ["M9", 319.800, 39.285], ["M9", 283.400, 44.485], ["M9", 288.600, 44.485], ["M9", 293.800, 44.485], ["M9", 309.400, 44.485], ["M9", 314.600, 44.485], ["M9", 319.800, 44.485], ["M9", 283.400, 49.685], ["M9", 288.600, 49.685], ["M9", 293.800, 49.685], ["M9", 309.400, 49.685], ["M9", 314.600, 49.685], ["M9", 319.800, 49.685], ["M9", 283.400, 54.885], ["M9", 288.600, 54.885], ["M9", 293.800, 54.885], ["M9", 309.400, 54.885], ["M9", 314.600, 54.885], ["M9", 319.800, 54.885], ["M9", 361.400, 83.355], ["M9", 366.600, 83.355], ["M9", 371.800, 83.355], ["M9", 377.000, 83.355], ["M9", 382.200, 83.355], ["M9", 387.400, 83.355], ["M9", 392.600, 83.355], ["M9", 361.400, 88.555], ["M9", 366.600, 88.555], ["M9", 371.800, 88.555], ["M9", 377.000, 88.555], ["M9", 382.200, 88.555], ["M9", 387.400, 88.555], ["M9", 392.600, 88.555], ["M9", 361.400, 93.755], ["M9", 366.600, 93.755], ["M9", 371.800, 93.755], ["M9", 377.000, 93.755], ["M9", 382.200, 93.755], ["M9", 387.400, 93.755], ["M9", 392.600, 93.755], ["M9", 361.400, 98.955], ["M9", 366.600, 98.955], ["M9", 371.800, 98.955], ["M9", 377.000, 98.955], ["M9", 382.200, 98.955], ["M9", 387.400, 98.955], ["M9", 392.600, 98.955], ["M9", 361.400, 104.155], ["M9", 366.600, 104.155], ["M9", 371.800, 104.155], ["M9", 377.000, 104.155], ["M9", 382.200, 104.155], ["M9", 387.400, 104.155], ["M9", 392.600, 104.155], ["M9", 361.400, 109.355], ["M9", 366.600, 109.355], ["M9", 371.800, 109.355], ["M9", 377.000, 109.355], ["M9", 382.200, 109.355], ["M9", 387.400, 109.355], ["M9", 392.600, 109.355], ["M9", 361.400, 114.555], ["M9", 366.600, 114.555], ["M9", 371.800, 114.555], ["M9", 377.000, 114.555], ["M9", 382.200, 114.555], ["M9", 387.400, 114.555], ["M9", 392.600, 114.555], ["M9", 434.200, 23.685], ["M9", 439.400, 23.685], ["M9", 444.600, 23.685], ["M9", 465.400, 23.685], ["M9", 470.600, 23.685], ["M9", 434.200, 28.885], ["M9", 439.400, 28.885], ["M9", 444.600, 28.885], ["M9", 465.400, 28.885], ["M9", 470.600, 28.885], ["M9", 434.200, 34.085], ["M9", 439.400, 34.085], ["M9", 444.600, 34.085], ["M9", 465.400, 34.085], ["M9", 470.600, 34.085], ["M9", 434.200, 39.285], ["M9", 439.400, 39.285], ["M9", 444.600, 39.285], ["M9", 465.400, 39.285], ["M9", 470.600, 39.285], ["M9", 434.200, 44.485], ["M9", 439.400, 44.485], ["M9", 444.600, 44.485], ["M9", 465.400, 44.485], ["M9", 470.600, 44.485], ["M9", 434.200, 49.685], ["M9", 439.400, 49.685], ["M9", 444.600, 49.685], ["M9", 465.400, 49.685], ["M9", 470.600, 49.685], ["M9", 434.200, 54.885], ["M9", 439.400, 54.885], ["M9", 444.600, 54.885], ["M9", 465.400, 54.885], ["M9", 470.600, 54.885], ["M9", 512.200, 83.355], ["M9", 517.400, 83.355], ["M9", 522.600, 83.355], ["M9", 527.800, 83.355], ["M9", 533.000, 83.355], ["M9", 538.200, 83.355], ["M9", 543.400, 83.355], ["M9", 548.600, 83.355], ["M9", 512.200, 88.555], ["M9", 517.400, 88.555], ["M9", 522.600, 88.555], ["M9", 527.800, 88.555], ["M9", 533.000, 88.555], ["M9", 538.200, 88.555], ["M9", 543.400, 88.555], ["M9", 548.600, 88.555], ["M9", 512.200, 93.755], ["M9", 517.400, 93.755], ["M9", 522.600, 93.755], ["M9", 527.800, 93.755], ["M9", 533.000, 93.755], ["M9", 538.200, 93.755], ["M9", 543.400, 93.755], ["M9", 548.600, 93.755], ["M9", 512.200, 98.955], ["M9", 517.400, 98.955], ["M9", 522.600, 98.955], ["M9", 527.800, 98.955], ["M9", 533.000, 98.955], ["M9", 538.200, 98.955], ["M9", 543.400, 98.955], ["M9", 548.600, 98.955], ["M9", 512.200, 104.155], ["M9", 517.400, 104.155], ["M9", 522.600, 104.155], ["M9", 527.800, 104.155], ["M9", 533.000, 104.155], ["M9", 538.200, 104.155], ["M9", 543.400, 104.155], ["M9", 548.600, 104.155], ["M9", 512.200, 109.355], ["M9", 517.400, 109.355], ["M9", 522.600, 109.355], ["M9", 527.800, 109.355], ["M9", 533.000, 109.355], ["M9", 538.200, 109.355], ["M9", 543.400, 109.355], ["M9", 548.600, 109.355], ["M9", 512.200, 114.555], ["M9", 517.400, 114.555], ["M9", 522.600, 114.555], ["M9", 527.800, 114.555], ["M9", 533.000, 114.555], ["M9", 538.200, 114.555], ["M9", 543.400, 114.555], ["M9", 548.600, 114.555], ["M9", 585.000, 23.685], ["M9", 590.200, 23.685], ["M9", 595.400, 23.685], ["M9", 616.200, 23.685], ["M9", 621.400, 23.685], ["M9", 585.000, 28.885], ["M9", 590.200, 28.885], ["M9", 595.400, 28.885], ["M9", 616.200, 28.885], ["M9", 621.400, 28.885], ["M9", 585.000, 34.085], ["M9", 590.200, 34.085], ["M9", 595.400, 34.085], ["M9", 616.200, 34.085], ["M9", 621.400, 34.085], ["M9", 585.000, 39.285], ["M9", 590.200, 39.285], ["M9", 595.400, 39.285], ["M9", 616.200, 39.285], ["M9", 621.400, 39.285], ["M9", 585.000, 44.485], ["M9", 590.200, 44.485], ["M9", 595.400, 44.485], ["M9", 616.200, 44.485], ["M9", 621.400, 44.485], ["M9", 585.000, 49.685], ["M9", 590.200, 49.685], ["M9", 595.400, 49.685], ["M9", 616.200, 49.685], ["M9", 621.400, 49.685], ["M9", 585.000, 54.885], ["M9", 590.200, 54.885], ["M9", 595.400, 54.885], ["M9", 616.200, 54.885], ["M9", 621.400, 54.885], ["M9", 663.000, 83.355], ["M9", 668.200, 83.355], ["M9", 673.400, 83.355], ["M9", 678.600, 83.355], ["M9", 683.800, 83.355], ["M9", 689.000, 83.355], ["M9", 694.200, 83.355], ["M9", 699.400, 83.355], ["M9", 663.000, 88.555], ["M9", 668.200, 88.555], ["M9", 673.400, 88.555], ["M9", 678.600, 88.555], ["M9", 683.800, 88.555], ["M9", 689.000, 88.555], ["M9", 694.200, 88.555], ["M9", 699.400, 88.555], ["M9", 663.000, 93.755], ["M9", 668.200, 93.755], ["M9", 673.400, 93.755], ["M9", 678.600, 93.755], ["M9", 683.800, 93.755], ["M9", 689.000, 93.755], ["M9", 694.200, 93.755], ["M9", 699.400, 93.755], ["M9", 663.000, 98.955], ["M9", 668.200, 98.955], ["M9", 673.400, 98.955], ["M9", 678.600, 98.955], ["M9", 683.800, 98.955], ["M9", 689.000, 98.955], ["M9", 694.200, 98.955], ["M9", 699.400, 98.955], ["M9", 663.000, 104.155], ["M9", 668.200, 104.155], ["M9", 673.400, 104.155], ["M9", 678.600, 104.155], ["M9", 683.800, 104.155], ["M9", 689.000, 104.155], ["M9", 694.200, 104.155], ["M9", 699.400, 104.155], ["M9", 663.000, 109.355], ["M9", 668.200, 109.355], ["M9", 673.400, 109.355], ["M9", 678.600, 109.355], ["M9", 683.800, 109.355], ["M9", 689.000, 109.355], ["M9", 694.200, 109.355], ["M9", 699.400, 109.355], ["M9", 663.000, 114.555], ["M9", 668.200, 114.555], ["M9", 673.400, 114.555], ["M9", 678.600, 114.555], ["M9", 683.800, 114.555], ["M9", 689.000, 114.555], ["M9", 694.200, 114.555], ["M9", 699.400, 114.555], ["M9", 735.800, 23.685], ["M9", 741.000, 23.685], ["M9", 746.200, 23.685], ["M9", 751.077, 23.685], ["M9", 767.000, 23.685], ["M9", 772.200, 23.685], ["M9", 735.800, 28.885], ["M9", 741.000, 28.885], ["M9", 746.200, 28.885], ["M9", 751.077, 28.885], ["M9", 767.000, 28.885], ["M9", 772.200, 28.885], ["M9", 735.800, 34.085], ["M9", 741.000, 34.085], ["M9", 746.200, 34.085], ["M9", 751.077, 34.085], ["M9", 767.000, 34.085], ["M9", 772.200, 34.085], ["M9", 735.800, 39.285], ["M9", 741.000, 39.285], ["M9", 746.200, 39.285], ["M9", 751.077, 39.285], ["M9", 767.000, 39.285], ["M9", 772.200, 39.285], ["M9", 735.800, 44.485], ["M9", 741.000, 44.485], ["M9", 746.200, 44.485], ["M9", 751.077, 44.485], ["M9", 767.000, 44.485], ["M9", 772.200, 44.485], ["M9", 735.800, 49.685], ["M9", 741.000, 49.685], ["M9", 746.200, 49.685], ["M9", 751.077, 49.685], ["M9", 767.000, 49.685], ["M9", 772.200, 49.685], ["M9", 735.800, 54.885], ["M9", 741.000, 54.885], ["M9", 746.200, 54.885], ["M9", 751.077, 54.885], ["M9", 767.000, 54.885], ["M9", 772.200, 54.885], ["M9", 813.800, 83.355], ["M9", 819.000, 83.355], ["M9", 824.200, 83.355], ["M9", 829.400, 83.355], ["M9", 834.600, 83.355], ["M9", 839.800, 83.355], ["M9", 845.000, 83.355], ["M9", 850.200, 83.355], ["M9", 813.800, 88.555], ["M9", 819.000, 88.555], ["M9", 824.200, 88.555], ["M9", 829.400, 88.555], ["M9", 834.600, 88.555], ["M9", 839.800, 88.555], ["M9", 845.000, 88.555], ["M9", 850.200, 88.555], ["M9", 813.800, 93.755], ["M9", 819.000, 93.755], ["M9", 824.200, 93.755], ["M9", 829.400, 93.755], ["M9", 834.600, 93.755], ["M9", 839.800, 93.755], ["M9", 845.000, 93.755], ["M9", 850.200, 93.755], ["M9", 813.800, 98.955], ["M9", 819.000, 98.955], ["M9", 824.200, 98.955], ["M9", 829.400, 98.955], ["M9", 834.600, 98.955], ["M9", 839.800, 98.955], ["M9", 845.000, 98.955], ["M9", 850.200, 98.955], ["M9", 813.800, 104.155], ["M9", 819.000, 104.155], ["M9", 824.200, 104.155], ["M9", 829.400, 104.155], ["M9", 834.600, 104.155], ["M9", 839.800, 104.155], ["M9", 845.000, 104.155], ["M9", 850.200, 104.155], ["M9", 813.800, 109.355], ["M9", 819.000, 109.355], ["M9", 824.200, 109.355], ["M9", 829.400, 109.355], ["M9", 834.600, 109.355], ["M9", 839.800, 109.355], ["M9", 845.000, 109.355], ["M9", 850.200, 109.355], ["M9", 813.800, 114.555], ["M9", 819.000, 114.555], ["M9", 824.200, 114.555], ["M9", 829.400, 114.555], ["M9", 834.600, 114.555], ["M9", 839.800, 114.555], ["M9", 845.000, 114.555], ["M9", 850.200, 114.555], ["M9", 891.800, 23.685], ["M9", 897.000, 23.685], ["M9", 902.077, 23.685], ["M9", 917.800, 23.685], ["M9", 923.000, 23.685], ["M9", 891.800, 28.885], ["M9", 897.000, 28.885], ["M9", 902.077, 28.885], ["M9", 917.800, 28.885], ["M9", 923.000, 28.885], ["M9", 891.800, 34.085], ["M9", 897.000, 34.085], ["M9", 902.077, 34.085], ["M9", 917.800, 34.085], ["M9", 923.000, 34.085], ["M9", 891.800, 39.285], ["M9", 897.000, 39.285], ["M9", 902.077, 39.285], ["M9", 917.800, 39.285], ["M9", 923.000, 39.285], ["M9", 891.800, 44.485], ["M9", 897.000, 44.485], ["M9", 902.077, 44.485], ["M9", 917.800, 44.485], ["M9", 923.000, 44.485], ["M9", 891.800, 49.685], ["M9", 897.000, 49.685], ["M9", 902.077, 49.685], ["M9", 917.800, 49.685], ["M9", 923.000, 49.685], ["M9", 891.800, 54.885], ["M9", 897.000, 54.885], ["M9", 902.077, 54.885], ["M9", 917.800, 54.885], ["M9", 923.000, 54.885], ["M9", 964.600, 83.355], ["M9", 969.800, 83.355], ["M9", 975.000, 83.355], ["M9", 980.200, 83.355], ["M9", 985.400, 83.355], ["M9", 990.600, 83.355], ["M9", 995.800, 83.355], ["M9", 1001.000, 83.355], ["M9", 964.600, 88.555], ["M9", 969.800, 88.555], ["M9", 975.000, 88.555], ["M9", 980.200, 88.555], ["M9", 985.400, 88.555], ["M9", 990.600, 88.555], ["M9", 995.800, 88.555], ["M9", 1001.000, 88.555], ["M9", 964.600, 93.755], ["M9", 969.800, 93.755], ["M9", 975.000, 93.755], ["M9", 980.200, 93.755], ["M9", 985.400, 93.755], ["M9", 990.600, 93.755], ["M9", 995.800, 93.755], ["M9", 1001.000, 93.755], ["M9", 964.600, 98.955], ["M9", 969.800, 98.955], ["M9", 975.000, 98.955], ["M9", 980.200, 98.955], ["M9", 985.400, 98.955], ["M9", 990.600, 98.955], ["M9", 995.800, 98.955], ["M9", 1001.000, 98.955], ["M9", 964.600, 104.155], ["M9", 969.800, 104.155], ["M9", 975.000, 104.155], ["M9", 980.200, 104.155], ["M9", 985.400, 104.155], ["M9", 990.600, 104.155], ["M9", 995.800, 104.155], ["M9", 1001.000, 104.155], ["M9", 964.600, 109.355], ["M9", 969.800, 109.355], ["M9", 975.000, 109.355], ["M9", 980.200, 109.355], ["M9", 985.400, 109.355], ["M9", 990.600, 109.355], ["M9", 995.800, 109.355], ["M9", 1001.000, 109.355], ["M9", 964.600, 114.555], ["M9", 969.800, 114.555], ["M9", 975.000, 114.555], ["M9", 980.200, 114.555], ["M9", 985.400, 114.555], ["M9", 990.600, 114.555], ["M9", 995.800, 114.555], ["M9", 1001.000, 114.555], ["M9", 1042.600, 23.685], ["M9", 1047.800, 23.685], ["M9", 1053.000, 23.685], ["M9", 1068.600, 23.685], ["M9", 1073.800, 23.685], ["M9", 1042.600, 28.885], ["M9", 1047.800, 28.885], ["M9", 1053.000, 28.885], ["M9", 1068.600, 28.885], ["M9", 1073.800, 28.885], ["M9", 1042.600, 34.085], ["M9", 1047.800, 34.085], ["M9", 1053.000, 34.085], ["M9", 1068.600, 34.085], ["M9", 1073.800, 34.085], ["M9", 1042.600, 39.285], ["M9", 1047.800, 39.285], ["M9", 1053.000, 39.285], ["M9", 1068.600, 39.285], ["M9", 1073.800, 39.285], ["M9", 1042.600, 44.485], ["M9", 1047.800, 44.485], ["M9", 1053.000, 44.485], ["M9", 1068.600, 44.485], ["M9", 1073.800, 44.485], ["M9", 1042.600, 49.685], ["M9", 1047.800, 49.685], ["M9", 1053.000, 49.685], ["M9", 1068.600, 49.685], ["M9", 1073.800, 49.685], ["M9", 1042.600, 54.885], ["M9", 1047.800, 54.885], ["M9", 1053.000, 54.885], ["M9", 1068.600, 54.885], ["M9", 1073.800, 54.885], ["M9", 1115.400, 83.355], ["M9", 1120.600, 83.355], ["M9", 1125.800, 83.355], ["M9", 1131.000, 83.355], ["M9", 1136.200, 83.355], ["M9", 1141.400, 83.355], ["M9", 1146.600, 83.355], ["M9", 1151.800, 83.355], ["M9", 1115.400, 88.555], ["M9", 1120.600, 88.555], ["M9", 1125.800, 88.555], ["M9", 1131.000, 88.555], ["M9", 1136.200, 88.555], ["M9", 1141.400, 88.555], ["M9", 1146.600, 88.555], ["M9", 1151.800, 88.555], ["M9", 1115.400, 93.755], ["M9", 1120.600, 93.755], ["M9", 1125.800, 93.755], ["M9", 1131.000, 93.755], ["M9", 1136.200, 93.755], ["M9", 1141.400, 93.755], ["M9", 1146.600, 93.755], ["M9", 1151.800, 93.755], ["M9", 1115.400, 98.955], ["M9", 1120.600, 98.955], ["M9", 1125.800, 98.955], ["M9", 1131.000, 98.955], ["M9", 1136.200, 98.955], ["M9", 1141.400, 98.955], ["M9", 1146.600, 98.955], ["M9", 1151.800, 98.955], ["M9", 1115.400, 104.155], ["M9", 1120.600, 104.155], ["M9", 1125.800, 104.155], ["M9", 1131.000, 104.155], ["M9", 1136.200, 104.155], ["M9", 1141.400, 104.155], ["M9", 1146.600, 104.155], ["M9", 1151.800, 104.155], ["M9", 1115.400, 109.355], ["M9", 1120.600, 109.355], ["M9", 1125.800, 109.355], ["M9", 1131.000, 109.355], ["M9", 1136.200, 109.355], ["M9", 1141.400, 109.355], ["M9", 1146.600, 109.355], ["M9", 1151.800, 109.355], ["M9", 1115.400, 114.555], ["M9", 1120.600, 114.555], ["M9", 1125.800, 114.555], ["M9", 1131.000, 114.555], ["M9", 1136.200, 114.555], ["M9", 1141.400, 114.555], ["M9", 1146.600, 114.555], ["M9", 1151.800, 114.555]]
