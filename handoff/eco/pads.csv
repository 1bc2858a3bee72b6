name,instance,side,order,bond_x_um,bond_y_um,pad_cell,drive_ma
adc_data[0],u_pad_adc_data_0,west,1,105.000,377.000,sg13g2_IOPadIn,
adc_data[1],u_pad_adc_data_1,west,2,105.000,474.000,sg13g2_IOPadIn,
adc_data[2],u_pad_adc_data_2,west,3,105.000,571.000,sg13g2_IOPadIn,
adc_data[3],u_pad_adc_data_3,west,4,105.000,668.000,sg13g2_IOPadIn,
adc_data[4],u_pad_adc_data_4,west,5,105.000,765.000,sg13g2_IOPadIn,
adc_data[5],u_pad_adc_data_5,west,6,105.000,862.000,sg13g2_IOPadIn,
adc_data[6],u_pad_adc_data_6,west,7,105.000,959.000,sg13g2_IOPadIn,
VSS,u_pad_vss_w,west,8,105.000,1056.000,sg13g2_IOPadVss,
adc_clk,u_pad_adc_clk,west,9,105.000,1153.000,sg13g2_IOPadIn,
VDD,u_pad_vdd_w,west,10,105.000,1250.000,sg13g2_IOPadVdd,
adc_data[7],u_pad_adc_data_7,west,11,105.000,1347.000,sg13g2_IOPadIn,
adc_data[8],u_pad_adc_data_8,west,12,105.000,1444.000,sg13g2_IOPadIn,
adc_data[9],u_pad_adc_data_9,west,13,105.000,1541.000,sg13g2_IOPadIn,
adc_data[10],u_pad_adc_data_10,west,14,105.000,1638.000,sg13g2_IOPadIn,
adc_data[11],u_pad_adc_data_11,west,15,105.000,1735.000,sg13g2_IOPadIn,
adc_data[12],u_pad_adc_data_12,west,16,105.000,1832.000,sg13g2_IOPadIn,
adc_data[13],u_pad_adc_data_13,west,17,105.000,1929.000,sg13g2_IOPadIn,
vid_clk,u_pad_vid_clk,south,1,373.000,105.000,sg13g2_IOPadOut16mA,16
IOVSS,u_pad_iovss_s0,south,2,466.000,105.000,sg13g2_IOPadIOVss,
IOVDD,u_pad_iovdd_s0,south,3,559.000,105.000,sg13g2_IOPadIOVdd,
vid_data[0],u_pad_vid_data_0,south,4,652.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[1],u_pad_vid_data_1,south,5,745.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[2],u_pad_vid_data_2,south,6,838.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[3],u_pad_vid_data_3,south,7,931.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[4],u_pad_vid_data_4,south,8,1024.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[5],u_pad_vid_data_5,south,9,1117.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[6],u_pad_vid_data_6,south,10,1210.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[7],u_pad_vid_data_7,south,11,1303.000,105.000,sg13g2_IOPadOut16mA,16
VSS,u_pad_vss_s,south,12,1396.000,105.000,sg13g2_IOPadVss,
VDD,u_pad_vdd_s,south,13,1489.000,105.000,sg13g2_IOPadVdd,
vid_valid,u_pad_vid_valid,south,14,1582.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[8],u_pad_vid_data_8,south,15,1675.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[9],u_pad_vid_data_9,south,16,1768.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[10],u_pad_vid_data_10,south,17,1861.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[11],u_pad_vid_data_11,south,18,1954.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[12],u_pad_vid_data_12,south,19,2047.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[13],u_pad_vid_data_13,south,20,2140.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[14],u_pad_vid_data_14,south,21,2233.000,105.000,sg13g2_IOPadOut16mA,16
vid_data[15],u_pad_vid_data_15,south,22,2326.000,105.000,sg13g2_IOPadOut16mA,16
IOVDD,u_pad_iovdd_s1,south,23,2419.000,105.000,sg13g2_IOPadIOVdd,
IOVSS,u_pad_iovss_s1,south,24,2512.000,105.000,sg13g2_IOPadIOVss,
VSS,u_pad_vss_e,east,1,2787.000,380.000,sg13g2_IOPadVss,
clk,u_pad_clk,east,2,2787.000,482.000,sg13g2_IOPadIn,
VDD,u_pad_vdd_e,east,3,2787.000,584.000,sg13g2_IOPadVdd,
rst_n,u_pad_rst_n,east,4,2787.000,686.000,sg13g2_IOPadIn,
trig,u_pad_trig,east,5,2787.000,788.000,sg13g2_IOPadIn,
ring_clk,u_pad_ring_clk,east,6,2787.000,890.000,sg13g2_IOPadIn,
ring_sel,u_pad_ring_sel,east,7,2787.000,992.000,sg13g2_IOPadIn,
ring_di,u_pad_ring_di,east,8,2787.000,1094.000,sg13g2_IOPadIn,
IOVDD,u_pad_iovdd_e,east,9,2787.000,1196.000,sg13g2_IOPadIOVdd,
ring_do,u_pad_ring_do,east,10,2787.000,1298.000,sg13g2_IOPadOut4mA,4
IOVSS,u_pad_iovss_e,east,11,2787.000,1400.000,sg13g2_IOPadIOVss,
scan_en,u_pad_scan_en,east,12,2787.000,1502.000,sg13g2_IOPadIn,
test_mode,u_pad_test_mode,east,13,2787.000,1604.000,sg13g2_IOPadIn,
VDD,u_pad_vdd_n0,north,1,613.000,2208.000,sg13g2_IOPadVdd,
VSS,u_pad_vss_n0,north,2,946.000,2208.000,sg13g2_IOPadVss,
IOVDD,u_pad_iovdd_n,north,3,1279.000,2208.000,sg13g2_IOPadIOVdd,
IOVSS,u_pad_iovss_n,north,4,1612.000,2208.000,sg13g2_IOPadIOVss,
VDD,u_pad_vdd_n1,north,5,1945.000,2208.000,sg13g2_IOPadVdd,
VSS,u_pad_vss_n1,north,6,2278.000,2208.000,sg13g2_IOPadVss,
