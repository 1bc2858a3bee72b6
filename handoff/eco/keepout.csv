kind,layer,llx_um,lly_um,urx_um,ury_um
placement,-,2232.000,1654.260,2532.000,1954.260
routing,Metal1,2232.000,1654.260,2532.000,1954.260
routing,Metal2,2232.000,1654.260,2532.000,1954.260
routing,Metal3,2232.000,1654.260,2532.000,1954.260
routing,Metal4,2232.000,1654.260,2532.000,1954.260
routing,Metal5,2232.000,1654.260,2532.000,1954.260
routing,TopMetal1,2232.000,1654.260,2532.000,1954.260
routing,TopMetal2,2232.000,1654.260,2532.000,1954.260
