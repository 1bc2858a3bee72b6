layer,gds,shapes_inside,nearest_um
Activ.drawing,1/0,0,2.250
Activ.filler,1/22,0,2.800
GatPoly.drawing,5/0,0,2.805
GatPoly.filler,5/22,0,2.000
Cont.drawing,6/0,0,2.320
Metal1.drawing,8/0,0,2.180
Metal1.pin,8/2,0,2.180
Metal1.filler,8/22,0,0.750
Metal1.text,8/25,0,2.350
Metal2.drawing,10/0,0,0.995
Metal2.filler,10/22,0,0.750
pSD.drawing,14/0,0,2.580
Via1.drawing,19/0,0,2.305
Via2.drawing,29/0,0,1.045
Metal3.drawing,30/0,0,1.040
Metal3.filler,30/22,0,0.750
NWell.drawing,31/0,0,2.010
Via3.drawing,49/0,0,2.305
Metal4.drawing,50/0,0,0.686
Metal4.filler,50/22,0,0.750
TEXT.drawing,63/0,0,7.060
Via4.drawing,66/0,0,0.734
Metal5.drawing,67/0,0,0.705
Metal5.filler,67/22,0,0.750
Recog.diode,99/31,0,6.650
TopVia1.drawing,125/0,0,2.190
TopMetal1.drawing,126/0,0,1.770
TopMetal1.filler,126/22,0,7.240
TopVia2.drawing,133/0,0,5.170
TopMetal2.drawing,134/0,0,4.500
TopMetal2.filler,134/22,0,1.500
