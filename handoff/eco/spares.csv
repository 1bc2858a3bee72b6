group,x_um,y_um,cells,cells_in_use
spare_0_0,466.080,464.940,18,0
spare_0_1,647.040,464.940,18,0
spare_0_2,828.000,464.940,18,0
spare_0_3,1008.960,464.940,18,0
spare_0_4,1189.920,464.940,18,0
spare_0_5,1370.880,464.940,18,0
spare_0_6,1552.560,466.830,18,0
spare_0_7,1730.880,466.830,18,0
spare_0_8,1914.720,461.160,18,0
spare_0_9,2094.720,464.940,18,0
spare_0_10,2275.680,464.940,18,0
spare_0_11,2456.640,464.940,18,0
spare_1_0,466.080,665.280,18,0
spare_1_1,647.040,727.650,18,0
spare_1_2,828.000,727.650,18,0
spare_1_3,1007.520,727.650,18,0
spare_1_4,1185.120,729.540,18,0
spare_1_5,1369.920,729.540,18,0
spare_1_6,1551.840,725.760,18,0
spare_1_7,1731.360,727.650,18,0
spare_1_8,1915.200,727.650,18,0
spare_1_9,2094.720,727.650,18,0
spare_1_10,2275.680,725.760,18,0
spare_1_11,2456.640,665.280,18,0
spare_2_0,467.280,865.620,18,0
spare_2_1,645.840,869.400,18,0
spare_2_2,826.320,867.510,18,0
spare_2_3,1008.240,867.510,18,0
spare_2_4,1189.920,869.400,18,0
spare_2_5,1369.680,869.400,18,0
spare_2_6,1549.440,867.510,18,0
spare_2_7,1732.800,869.400,18,0
spare_2_8,1914.720,867.510,18,0
spare_2_9,2094.720,865.620,18,0
spare_2_10,2275.680,865.620,18,0
spare_2_11,2456.640,865.620,18,0
spare_3_0,464.880,1064.070,18,0
spare_3_1,645.840,1064.070,18,0
spare_3_2,826.320,1064.070,18,0
spare_3_3,1007.520,1064.070,18,0
spare_3_4,1189.920,1064.070,18,0
spare_3_5,1371.600,1064.070,18,0
spare_3_6,1552.080,1062.180,18,0
spare_3_7,1733.520,1062.180,18,4
spare_3_8,1915.440,1062.180,18,0
spare_3_9,2095.440,1065.960,18,1
spare_3_10,2275.680,1062.180,18,0
spare_3_11,2456.640,1062.180,18,0
spare_4_0,466.080,1262.520,18,0
spare_4_1,647.040,1160.460,18,0
spare_4_2,827.520,1158.570,18,0
spare_4_3,1008.960,1160.460,18,0
spare_4_4,1188.480,1158.570,18,0
spare_4_5,1367.520,1158.570,18,0
spare_4_6,1552.080,1162.350,18,0
spare_4_7,1732.800,1154.790,18,0
spare_4_8,1915.200,1164.240,18,0
spare_4_9,2095.920,1160.460,18,0
spare_4_10,2274.720,1162.350,18,0
spare_4_11,2456.640,1262.520,18,0
spare_5_0,466.080,1459.080,18,0
spare_5_1,606.240,1472.310,18,0
spare_5_2,825.600,1542.240,18,0
spare_5_3,1008.960,1544.130,18,0
spare_5_4,1190.880,1544.130,18,0
spare_5_5,1369.680,1544.130,18,0
spare_5_6,1551.840,1542.240,18,0
spare_5_7,1731.120,1544.130,18,0
spare_5_8,1913.760,1544.130,18,0
spare_5_9,2094.720,1542.240,18,0
spare_5_10,2286.240,1472.310,18,0
spare_5_11,2456.640,1459.080,18,0
spare_6_0,466.080,1659.420,18,0
spare_6_1,646.560,1663.200,18,0
spare_6_2,827.040,1663.200,18,0
spare_6_3,1009.200,1661.310,18,0
spare_6_4,1186.560,1659.420,18,0
spare_6_5,1367.040,1661.310,18,0
spare_6_6,1550.640,1663.200,18,0
spare_6_7,1732.800,1661.310,18,0
spare_6_8,1913.760,1659.420,18,0
spare_6_9,2095.680,1659.420,18,0
spare_6_10,2275.920,1642.410,18,0
spare_6_11,2456.640,1642.410,18,0
spare_7_0,466.080,1859.760,18,0
spare_7_1,647.040,1818.180,18,0
spare_7_2,828.720,1820.070,18,0
spare_7_3,1008.960,1818.180,18,0
spare_7_4,1188.960,1820.070,18,0
spare_7_5,1370.880,1821.960,18,0
spare_7_6,1551.600,1818.180,18,0
spare_7_7,1731.840,1818.180,18,0
spare_7_8,1914.480,1818.180,18,0
spare_7_9,2094.720,1818.180,18,0
spare_7_10,2183.280,1816.290,18,0
spare_7_11,2455.920,1636.740,18,0
