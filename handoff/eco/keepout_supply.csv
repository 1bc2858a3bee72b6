net,layer,llx_um,lly_um,urx_um,ury_um
VDD,Metal1,360.000,1636.520,2533.200,1636.960
VDD,Metal1,360.000,1644.080,2533.200,1644.520
VDD,Metal1,360.000,1651.640,2533.200,1652.080
VDD,Metal3,2225.440,1636.640,2226.160,1636.840
VDD,Metal3,2225.440,1644.200,2226.160,1644.400
VDD,Metal3,2225.440,1651.760,2226.160,1651.960
VDD,Metal3,2301.040,1636.640,2301.760,1636.840
VDD,Metal3,2301.040,1644.200,2301.760,1644.400
VDD,Metal3,2301.040,1651.760,2301.760,1651.960
VDD,Metal3,2376.640,1636.640,2377.360,1636.840
VDD,Metal3,2376.640,1644.200,2377.360,1644.400
VDD,Metal3,2376.640,1651.760,2377.360,1651.960
VDD,Metal3,2452.240,1636.640,2452.960,1636.840
VDD,Metal3,2452.240,1644.200,2452.960,1644.400
VDD,Metal3,2452.240,1651.760,2452.960,1651.960
VDD,Metal3,2527.840,1636.640,2528.560,1636.840
VDD,Metal3,2527.840,1644.200,2528.560,1644.400
VDD,Metal3,2527.840,1651.760,2528.560,1651.960
VDD,TopMetal1,2220.800,325.380,2230.800,1652.490
VDD,TopMetal1,2296.400,325.380,2306.400,1652.490
VDD,TopMetal1,2372.000,325.380,2382.000,1652.490
VDD,TopMetal1,2447.600,325.380,2457.600,1652.490
VDD,TopMetal1,2523.200,325.380,2533.200,1652.490
VSS,Metal1,360.000,1640.300,2532.000,1640.740
VSS,Metal1,360.000,1647.860,2532.000,1648.300
VSS,Metal3,2263.240,1640.420,2263.960,1640.620
VSS,Metal3,2263.240,1647.980,2263.960,1648.180
VSS,Metal3,2338.840,1640.420,2339.560,1640.620
VSS,Metal3,2338.840,1647.980,2339.560,1648.180
VSS,Metal3,2414.440,1640.420,2415.160,1640.620
VSS,Metal3,2414.440,1647.980,2415.160,1648.180
VSS,Metal3,2490.040,1640.420,2490.760,1640.620
VSS,Metal3,2490.040,1647.980,2490.760,1648.180
VSS,TopMetal1,2258.600,344.380,2268.600,1648.710
VSS,TopMetal1,2264.000,1958.760,2292.000,2013.000
VSS,TopMetal1,2334.200,344.380,2344.200,1648.710
VSS,TopMetal1,2409.800,344.380,2419.800,1648.710
VSS,TopMetal1,2485.400,344.380,2495.400,1648.710
VSS,TopMetal1,2536.500,344.380,2550.500,1972.760
VSS,TopMetal2,341.500,1958.760,2550.500,1972.760
