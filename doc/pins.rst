.. Written by scripts/pin_table.py from the release 2.0 abstract of run r17; do not edit.

Pins of release 2.0 (run r17)
=============================

Every pin shape of the abstract, x at the shape's centre from the west edge of the placed instance. A move is given in um as x and y, from release 1.1's abstract.

================ ===== ===== ============ ============ =================== ====================
pin              edge  layer x in R0 (um) x in MY (um) width x length (um) change since 1.1
================ ===== ===== ============ ============ =================== ====================
apb_clk          north M5    80.124       367.806      0.024 x 0.084       moved -23.856 +0.000
apb_paddr[0]     north M5    81.516       366.414      0.024 x 0.084       moved +80.640 +0.000
apb_paddr[1]     north M5    81.804       366.126      0.024 x 0.084       moved +81.024 +0.000
apb_paddr[2]     north M5    82.044       365.886      0.024 x 0.084       moved -21.648 +0.000
apb_paddr[3]     north M5    82.332       365.598      0.024 x 0.084       moved -21.264 +0.000
apb_paddr[4]     north M5    82.620       365.310      0.024 x 0.084       moved -20.880 +0.000
apb_paddr[5]     north M5    82.860       365.070      0.024 x 0.084       moved -20.544 +0.000
apb_paddr[6]     north M5    83.148       364.782      0.024 x 0.084       moved -20.160 +0.000
apb_paddr[7]     north M5    83.436       364.494      0.024 x 0.084       moved -19.776 +0.000
apb_paddr[8]     north M5    83.676       364.254      0.024 x 0.084       moved -19.440 +0.000
apb_paddr[9]     north M5    83.964       363.966      0.024 x 0.084       moved -19.056 +0.000
apb_paddr[10]    north M5    84.252       363.678      0.024 x 0.084       moved -19.632 +0.000
apb_paddr[11]    north M5    84.492       363.438      0.024 x 0.084       moved -19.296 +0.000
apb_penable      north M5    80.940       366.990      0.024 x 0.084       moved -21.984 +0.000
apb_prdata[0]    north M5    94.620       353.310      0.024 x 0.084       moved -8.208 +0.000
apb_prdata[1]    north M5    94.860       353.070      0.024 x 0.084       moved -6.912 +0.000
apb_prdata[2]    north M5    95.148       352.782      0.024 x 0.084       moved -5.472 +0.000
apb_prdata[3]    north M5    95.436       352.494      0.024 x 0.084       moved -4.896 +0.000
apb_prdata[4]    north M5    95.676       352.254      0.024 x 0.084       moved -4.560 +0.000
apb_prdata[5]    north M5    95.964       351.966      0.024 x 0.084       moved -4.176 +0.000
apb_prdata[6]    north M5    96.252       351.678      0.024 x 0.084       moved -3.792 +0.000
apb_prdata[7]    north M5    96.492       351.438      0.024 x 0.084       moved -3.456 +0.000
apb_prdata[8]    north M5    96.780       351.150      0.024 x 0.084       moved -3.072 +0.000
apb_prdata[9]    north M5    97.068       350.862      0.024 x 0.084       moved -2.688 +0.000
apb_prdata[10]   north M5    97.308       350.622      0.024 x 0.084       moved -5.424 +0.000
apb_prdata[11]   north M5    97.596       350.334      0.024 x 0.084       moved -5.040 +0.000
apb_prdata[12]   north M5    97.884       350.046      0.024 x 0.084       moved -4.656 +0.000
apb_prdata[13]   north M5    98.124       349.806      0.024 x 0.084       moved -4.320 +0.000
apb_prdata[14]   north M5    98.412       349.518      0.024 x 0.084       moved -3.936 +0.000
apb_prdata[15]   north M5    98.700       349.230      0.024 x 0.084       moved -3.552 +0.000
apb_prdata[16]   north M5    98.940       348.990      0.024 x 0.084       moved -3.216 +0.000
apb_prdata[17]   north M5    99.228       348.702      0.024 x 0.084       moved -2.832 +0.000
apb_prdata[18]   north M5    99.516       348.414      0.024 x 0.084       moved -2.448 +0.000
apb_prdata[19]   north M5    99.804       348.126      0.024 x 0.084       moved -2.064 +0.000
apb_prdata[20]   north M5    100.044      347.886      0.024 x 0.084       moved -1.632 +0.000
apb_prdata[21]   north M5    100.332      347.598      0.024 x 0.084       moved -1.248 +0.000
apb_prdata[22]   north M5    100.620      347.310      0.024 x 0.084       moved -0.864 +0.000
apb_prdata[23]   north M5    100.860      347.070      0.024 x 0.084       moved -0.528 +0.000
apb_prdata[24]   north M5    101.196      346.734      0.024 x 0.084       moved -0.096 +0.000
apb_prdata[25]   north M5    101.436      346.494      0.024 x 0.084       moved +0.240 +0.000
apb_prdata[26]   north M5    101.676      346.254      0.024 x 0.084       moved +0.672 +0.000
apb_prdata[27]   north M5    101.964      345.966      0.024 x 0.084       moved +1.056 +0.000
apb_prdata[28]   north M5    102.252      345.678      0.024 x 0.084       moved +1.440 +0.000
apb_prdata[29]   north M5    102.492      345.438      0.024 x 0.084       moved +1.776 +0.000
apb_prdata[30]   north M5    102.780      345.150      0.024 x 0.084       moved +2.256 +0.000
apb_prdata[31]   north M5    103.068      344.862      0.024 x 0.084       moved +2.640 +0.000
apb_pready       north M5    103.308      344.622      0.024 x 0.084       moved +3.648 +0.000
apb_psel         north M5    80.748       367.182      0.024 x 0.084       moved -18.816 +0.000
apb_pslverr      north M5    103.596      344.334      0.024 x 0.084       moved +4.128 +0.000
apb_pstrb[0]     north M5    93.516       354.414      0.024 x 0.084       moved -5.856 +0.000
apb_pstrb[1]     north M5    93.804       354.126      0.024 x 0.084       moved -5.472 +0.000
apb_pstrb[2]     north M5    94.044       353.886      0.024 x 0.084       moved -5.136 +0.000
apb_pstrb[3]     north M5    94.380       353.550      0.024 x 0.084       moved -4.704 +0.000
apb_pwdata[0]    north M5    84.780       363.150      0.024 x 0.084       moved -14.208 +0.000
apb_pwdata[1]    north M5    85.068       362.862      0.024 x 0.084       moved -12.864 +0.000
apb_pwdata[2]    north M5    85.308       362.622      0.024 x 0.084       moved -11.568 +0.000
apb_pwdata[3]    north M5    85.596       362.334      0.024 x 0.084       moved -10.992 +0.000
apb_pwdata[4]    north M5    85.884       362.046      0.024 x 0.084       moved -10.608 +0.000
apb_pwdata[5]    north M5    86.124       361.806      0.024 x 0.084       moved -10.272 +0.000
apb_pwdata[6]    north M5    86.412       361.518      0.024 x 0.084       moved -9.888 +0.000
apb_pwdata[7]    north M5    86.700       361.230      0.024 x 0.084       moved -9.504 +0.000
apb_pwdata[8]    north M5    86.940       360.990      0.024 x 0.084       moved -9.168 +0.000
apb_pwdata[9]    north M5    87.228       360.702      0.024 x 0.084       moved -8.784 +0.000
apb_pwdata[10]   north M5    87.564       360.366      0.024 x 0.084       moved -11.328 +0.000
apb_pwdata[11]   north M5    87.804       360.126      0.024 x 0.084       moved -10.992 +0.000
apb_pwdata[12]   north M5    88.044       359.886      0.024 x 0.084       moved -10.656 +0.000
apb_pwdata[13]   north M5    88.332       359.598      0.024 x 0.084       moved -10.272 +0.000
apb_pwdata[14]   north M5    88.620       359.310      0.024 x 0.084       moved -9.888 +0.000
apb_pwdata[15]   north M5    88.860       359.070      0.024 x 0.084       moved -9.552 +0.000
apb_pwdata[16]   north M5    89.148       358.782      0.024 x 0.084       moved -9.168 +0.000
apb_pwdata[17]   north M5    89.436       358.494      0.024 x 0.084       moved -8.784 +0.000
apb_pwdata[18]   north M5    89.676       358.254      0.024 x 0.084       moved -8.448 +0.000
apb_pwdata[19]   north M5    89.964       357.966      0.024 x 0.084       moved -8.064 +0.000
apb_pwdata[20]   north M5    90.252       357.678      0.024 x 0.084       moved -7.584 +0.000
apb_pwdata[21]   north M5    90.492       357.438      0.024 x 0.084       moved -7.248 +0.000
apb_pwdata[22]   north M5    90.780       357.150      0.024 x 0.084       moved -6.864 +0.000
apb_pwdata[23]   north M5    91.068       356.862      0.024 x 0.084       moved -6.480 +0.000
apb_pwdata[24]   north M5    91.308       356.622      0.024 x 0.084       moved -6.144 +0.000
apb_pwdata[25]   north M5    91.596       356.334      0.024 x 0.084       moved -5.760 +0.000
apb_pwdata[26]   north M5    91.884       356.046      0.024 x 0.084       moved -5.376 +0.000
apb_pwdata[27]   north M5    92.124       355.806      0.024 x 0.084       moved -5.040 +0.000
apb_pwdata[28]   north M5    92.412       355.518      0.024 x 0.084       moved -4.656 +0.000
apb_pwdata[29]   north M5    92.700       355.230      0.024 x 0.084       moved -4.272 +0.000
apb_pwdata[30]   north M5    92.940       354.990      0.024 x 0.084       moved -3.840 +0.000
apb_pwdata[31]   north M5    93.228       354.702      0.024 x 0.084       moved -3.456 +0.000
apb_pwrite       north M5    81.228       366.702      0.024 x 0.084       moved -14.688 +0.000
apb_rst_n        north M5    80.412       367.518      0.024 x 0.084       moved -15.408 +0.000
core_clk         north M5    219.948      227.982      0.024 x 0.084       moved -5.088 +0.000
core_rst_n       north M5    227.964      219.966      0.024 x 0.084       moved -3.984 +0.000
frame_strobe     north M5    373.068      74.862       0.024 x 0.084       moved +39.360 +0.000
irq              north M5    103.884      344.046      0.024 x 0.084       moved +8.160 +0.000
obs_clk          south M5    420.444      27.486       0.024 x 0.084       moved -3.024 +0.000
obs_rst_n        south M5    421.212      26.718       0.024 x 0.084       moved -0.432 +0.000
obs_tdata[0]     south M5    422.652      25.278       0.024 x 0.084       moved +48.912 +0.000
obs_tdata[1]     south M5    423.420      24.510       0.024 x 0.084       moved -23.568 +0.000
obs_tdata[2]     south M5    424.140      23.790       0.024 x 0.084       moved -1.248 +0.000
obs_tdata[3]     south M5    424.860      23.070       0.024 x 0.084       moved -0.624 +0.000
obs_tdata[4]     south M5    425.580      22.350       0.024 x 0.084       moved +3.072 +0.000
obs_tdata[5]     south M5    426.348      21.582       0.024 x 0.084       moved +3.456 +0.000
obs_tdata[6]     south M5    427.068      20.862       0.024 x 0.084       moved +5.520 +0.000
obs_tdata[7]     south M5    427.788      20.142       0.024 x 0.084       moved +5.568 +0.000
obs_tdata[8]     south M5    428.556      19.374       0.024 x 0.084       moved +3.936 +0.000
obs_tdata[9]     south M5    429.276      18.654       0.024 x 0.084       moved +7.248 +0.000
obs_tdata[10]    south M5    429.996      17.934       0.024 x 0.084       moved +6.240 +0.000
obs_tdata[11]    south M5    430.716      17.214       0.024 x 0.084       moved +9.264 +0.000
obs_tdata[12]    south M5    431.484      16.446       0.024 x 0.084       moved +9.168 +0.000
obs_tdata[13]    south M5    432.204      15.726       0.024 x 0.084       moved +10.080 +0.000
obs_tdata[14]    south M5    432.924      15.006       0.024 x 0.084       moved +11.568 +0.000
obs_tdata[15]    south M5    433.692      14.238       0.024 x 0.084       moved +11.088 +0.000
obs_tdata[16]    south M5    434.412      13.518       0.024 x 0.084       moved +60.576 +0.000
obs_tdata[17]    south M5    435.132      12.798       0.024 x 0.084       moved +61.200 +0.000
obs_tdata[18]    south M5    435.852      12.078       0.024 x 0.084       moved +12.000 +0.000
obs_tdata[19]    south M5    436.620      11.310       0.024 x 0.084       moved +13.248 +0.000
obs_tdata[20]    south M5    437.340      10.590       0.024 x 0.084       moved +15.504 +0.000
obs_tdata[21]    south M5    438.060      9.870        0.024 x 0.084       moved +15.648 +0.000
obs_tdata[22]    south M5    438.780      9.150        0.024 x 0.084       moved +13.872 +0.000
obs_tdata[23]    south M5    439.548      8.382        0.024 x 0.084       moved +16.368 +0.000
obs_tdata[24]    south M5    440.268      7.662        0.024 x 0.084       moved +15.456 +0.000
obs_tdata[25]    south M5    440.988      6.942        0.024 x 0.084       moved +16.272 +0.000
obs_tdata[26]    south M5    441.756      6.174        0.024 x 0.084       moved +16.464 +0.000
obs_tdata[27]    south M5    442.476      5.454        0.024 x 0.084       moved +21.696 +0.000
obs_tdata[28]    south M5    443.196      4.734        0.024 x 0.084       moved +18.192 +0.000
obs_tdata[29]    south M5    443.916      4.014        0.024 x 0.084       moved +18.816 +0.000
obs_tdata[30]    south M5    444.684      3.246        0.024 x 0.084       moved +19.488 +0.000
obs_tdata[31]    south M5    445.404      2.526        0.024 x 0.084       moved +22.416 +0.000
obs_tvalid       south M5    421.932      25.998       0.024 x 0.084       moved +1.056 +0.000
scan_en          north M5    223.980      223.950      0.024 x 0.084       unchanged
scan_in[0]       north M5    5.580        442.350      0.024 x 0.084       unchanged
scan_in[1]       north M5    19.212       428.718      0.024 x 0.084       unchanged
scan_in[2]       north M5    32.892       415.038      0.024 x 0.084       unchanged
scan_in[3]       north M5    46.524       401.406      0.024 x 0.084       unchanged
scan_in[4]       north M5    60.156       387.774      0.024 x 0.084       unchanged
scan_in[5]       north M5    73.836       374.094      0.024 x 0.084       unchanged
scan_in[6]       north M5    87.468       360.462      0.024 x 0.084       unchanged
scan_in[7]       north M5    101.100      346.830      0.024 x 0.084       unchanged
scan_in[8]       north M5    114.780      333.150      0.024 x 0.084       unchanged
scan_in[9]       north M5    128.412      319.518      0.024 x 0.084       unchanged
scan_in[10]      north M5    142.092      305.838      0.024 x 0.084       unchanged
scan_in[11]      north M5    155.724      292.206      0.024 x 0.084       unchanged
scan_in[12]      north M5    169.356      278.574      0.024 x 0.084       unchanged
scan_in[13]      north M5    183.036      264.894      0.024 x 0.084       unchanged
scan_in[14]      north M5    196.668      251.262      0.024 x 0.084       unchanged
scan_in[15]      north M5    210.300      237.630      0.024 x 0.084       unchanged
scan_in[16]      north M5    230.796      217.134      0.024 x 0.084       unchanged
scan_in[17]      north M5    244.428      203.502      0.024 x 0.084       unchanged
scan_in[18]      north M5    258.108      189.822      0.024 x 0.084       unchanged
scan_in[19]      north M5    271.740      176.190      0.024 x 0.084       unchanged
scan_in[20]      north M5    285.372      162.558      0.024 x 0.084       unchanged
scan_in[21]      north M5    299.052      148.878      0.024 x 0.084       unchanged
scan_in[22]      north M5    312.684      135.246      0.024 x 0.084       unchanged
scan_in[23]      north M5    326.316      121.614      0.024 x 0.084       unchanged
scan_in[24]      north M5    339.996      107.934      0.024 x 0.084       unchanged
scan_in[25]      north M5    353.628      94.302       0.024 x 0.084       unchanged
scan_in[26]      north M5    367.308      80.622       0.024 x 0.084       unchanged
scan_in[27]      north M5    380.940      66.990       0.024 x 0.084       unchanged
scan_in[28]      north M5    394.572      53.358       0.024 x 0.084       unchanged
scan_in[29]      north M5    408.252      39.678       0.024 x 0.084       unchanged
scan_in[30]      north M5    421.884      26.046       0.024 x 0.084       unchanged
scan_in[31]      north M5    435.516      12.414       0.024 x 0.084       unchanged
scan_out[0]      north M5    12.396       435.534      0.024 x 0.084       unchanged
scan_out[1]      north M5    26.028       421.902      0.024 x 0.084       unchanged
scan_out[2]      north M5    39.708       408.222      0.024 x 0.084       unchanged
scan_out[3]      north M5    53.340       394.590      0.024 x 0.084       unchanged
scan_out[4]      north M5    66.972       380.958      0.024 x 0.084       unchanged
scan_out[5]      north M5    80.652       367.278      0.024 x 0.084       unchanged
scan_out[6]      north M5    94.284       353.646      0.024 x 0.084       unchanged
scan_out[7]      north M5    107.964      339.966      0.024 x 0.084       unchanged
scan_out[8]      north M5    121.596      326.334      0.024 x 0.084       unchanged
scan_out[9]      north M5    135.228      312.702      0.024 x 0.084       unchanged
scan_out[10]     north M5    148.908      299.022      0.024 x 0.084       unchanged
scan_out[11]     north M5    162.540      285.390      0.024 x 0.084       unchanged
scan_out[12]     north M5    176.172      271.758      0.024 x 0.084       unchanged
scan_out[13]     north M5    189.852      258.078      0.024 x 0.084       unchanged
scan_out[14]     north M5    203.484      244.446      0.024 x 0.084       unchanged
scan_out[15]     north M5    217.164      230.766      0.024 x 0.084       unchanged
scan_out[16]     north M5    237.612      210.318      0.024 x 0.084       unchanged
scan_out[17]     north M5    251.244      196.686      0.024 x 0.084       unchanged
scan_out[18]     north M5    264.924      183.006      0.024 x 0.084       unchanged
scan_out[19]     north M5    278.556      169.374      0.024 x 0.084       unchanged
scan_out[20]     north M5    292.236      155.694      0.024 x 0.084       unchanged
scan_out[21]     north M5    305.868      142.062      0.024 x 0.084       unchanged
scan_out[22]     north M5    319.500      128.430      0.024 x 0.084       unchanged
scan_out[23]     north M5    333.180      114.750      0.024 x 0.084       unchanged
scan_out[24]     north M5    346.812      101.118      0.024 x 0.084       unchanged
scan_out[25]     north M5    360.444      87.486       0.024 x 0.084       unchanged
scan_out[26]     north M5    374.124      73.806       0.024 x 0.084       unchanged
scan_out[27]     north M5    387.756      60.174       0.024 x 0.084       unchanged
scan_out[28]     north M5    401.388      46.542       0.024 x 0.084       unchanged
scan_out[29]     north M5    415.068      32.862       0.024 x 0.084       unchanged
scan_out[30]     north M5    428.700      19.230       0.024 x 0.084       unchanged
scan_out[31]     north M5    442.380      5.550        0.024 x 0.084       unchanged
tx_in_tdata[0]   north M5    335.436      112.494      0.024 x 0.084       moved +1.632 +0.000
tx_in_tdata[1]   north M5    336.588      111.342      0.024 x 0.084       moved +1.728 +0.000
tx_in_tdata[2]   north M5    337.788      110.142      0.024 x 0.084       moved +1.872 +0.000
tx_in_tdata[3]   north M5    338.940      108.990      0.024 x 0.084       moved +2.736 +0.000
tx_in_tdata[4]   north M5    340.140      107.790      0.024 x 0.084       moved +3.840 +0.000
tx_in_tdata[5]   north M5    341.292      106.638      0.024 x 0.084       moved +4.896 +0.000
tx_in_tdata[6]   north M5    342.492      105.438      0.024 x 0.084       moved +6.000 +0.000
tx_in_tdata[7]   north M5    343.644      104.286      0.024 x 0.084       moved +7.056 +0.000
tx_in_tdata[8]   north M5    344.844      103.086      0.024 x 0.084       moved +8.160 +0.000
tx_in_tdata[9]   north M5    345.996      101.934      0.024 x 0.084       moved +9.216 +0.000
tx_in_tdata[10]  north M5    347.196      100.734      0.024 x 0.084       moved +13.296 +0.000
tx_in_tdata[11]  north M5    348.348      99.582       0.024 x 0.084       moved +14.352 +0.000
tx_in_tdata[12]  north M5    349.548      98.382       0.024 x 0.084       moved +15.456 +0.000
tx_in_tdata[13]  north M5    350.700      97.230       0.024 x 0.084       moved +16.512 +0.000
tx_in_tdata[14]  north M5    351.900      96.030       0.024 x 0.084       moved +17.616 +0.000
tx_in_tdata[15]  north M5    353.052      94.878       0.024 x 0.084       moved +18.672 +0.000
tx_in_tdata[16]  north M5    354.252      93.678       0.024 x 0.084       moved +18.240 +0.000
tx_in_tdata[17]  north M5    355.404      92.526       0.024 x 0.084       moved +19.296 +0.000
tx_in_tdata[18]  north M5    356.604      91.326       0.024 x 0.084       moved +20.976 +0.000
tx_in_tdata[19]  north M5    357.756      90.174       0.024 x 0.084       moved +22.992 +0.000
tx_in_tdata[20]  north M5    358.956      88.974       0.024 x 0.084       moved +24.000 +0.000
tx_in_tdata[21]  north M5    360.108      87.822       0.024 x 0.084       moved +24.960 +0.000
tx_in_tdata[22]  north M5    361.308      86.622       0.024 x 0.084       moved +26.256 +0.000
tx_in_tdata[23]  north M5    362.460      85.470       0.024 x 0.084       moved +26.736 +0.000
tx_in_tdata[24]  north M5    363.660      84.270       0.024 x 0.084       moved +28.320 +0.000
tx_in_tdata[25]  north M5    364.812      83.118       0.024 x 0.084       moved +29.376 +0.000
tx_in_tdata[26]  north M5    366.012      81.918       0.024 x 0.084       moved +30.480 +0.000
tx_in_tdata[27]  north M5    367.164      80.766       0.024 x 0.084       moved +32.496 +0.000
tx_in_tdata[28]  north M5    368.364      79.566       0.024 x 0.084       moved +33.120 +0.000
tx_in_tdata[29]  north M5    369.516      78.414       0.024 x 0.084       moved +33.696 +0.000
tx_in_tdata[30]  north M5    370.716      77.214       0.024 x 0.084       moved +36.240 +0.000
tx_in_tdata[31]  north M5    371.868      76.062       0.024 x 0.084       moved +37.296 +0.000
tx_in_tvalid     north M5    334.236      113.694      0.024 x 0.084       moved -2.640 +0.000
tx_out_tdata[0]  south M5    335.484      112.446      0.024 x 0.084       moved -35.664 +0.000
tx_out_tdata[1]  south M5    336.684      111.246      0.024 x 0.084       moved -34.752 +0.000
tx_out_tdata[2]  south M5    337.884      110.046      0.024 x 0.084       moved -33.936 +0.000
tx_out_tdata[3]  south M5    339.084      108.846      0.024 x 0.084       moved -32.160 +0.000
tx_out_tdata[4]  south M5    340.332      107.598      0.024 x 0.084       moved -31.968 +0.000
tx_out_tdata[5]  south M5    341.532      106.398      0.024 x 0.084       moved -30.960 +0.000
tx_out_tdata[6]  south M5    342.732      105.198      0.024 x 0.084       moved -29.664 +0.000
tx_out_tdata[7]  south M5    343.932      103.998      0.024 x 0.084       moved -28.080 +0.000
tx_out_tdata[8]  south M5    345.180      102.750      0.024 x 0.084       moved -26.928 +0.000
tx_out_tdata[9]  south M5    346.380      101.550      0.024 x 0.084       moved -25.824 +0.000
tx_out_tdata[10] south M5    347.580      100.350      0.024 x 0.084       moved -23.952 +0.000
tx_out_tdata[11] south M5    348.780      99.150       0.024 x 0.084       moved -22.848 +0.000
tx_out_tdata[12] south M5    350.028      97.902       0.024 x 0.084       moved -21.312 +0.000
tx_out_tdata[13] south M5    351.228      96.702       0.024 x 0.084       moved -20.496 +0.000
tx_out_tdata[14] south M5    352.428      95.502       0.024 x 0.084       moved -19.488 +0.000
tx_out_tdata[15] south M5    353.628      94.302       0.024 x 0.084       moved -19.248 +0.000
tx_out_tdata[16] south M5    354.876      93.054       0.024 x 0.084       moved -13.776 +0.000
tx_out_tdata[17] south M5    356.076      91.854       0.024 x 0.084       moved -12.864 +0.000
tx_out_tdata[18] south M5    357.276      90.654       0.024 x 0.084       moved -12.432 +0.000
tx_out_tdata[19] south M5    358.476      89.454       0.024 x 0.084       moved -12.192 +0.000
tx_out_tdata[20] south M5    359.724      88.206       0.024 x 0.084       moved -10.752 +0.000
tx_out_tdata[21] south M5    360.924      87.006       0.024 x 0.084       moved -10.032 +0.000
tx_out_tdata[22] south M5    362.124      85.806       0.024 x 0.084       moved -8.160 +0.000
tx_out_tdata[23] south M5    363.324      84.606       0.024 x 0.084       moved -7.248 +0.000
tx_out_tdata[24] south M5    364.572      83.358       0.024 x 0.084       moved -6.192 +0.000
tx_out_tdata[25] south M5    365.772      82.158       0.024 x 0.084       moved -3.744 +0.000
tx_out_tdata[26] south M5    366.972      80.958       0.024 x 0.084       moved -1.872 +0.000
tx_out_tdata[27] south M5    368.172      79.758       0.024 x 0.084       moved -1.632 +0.000
tx_out_tdata[28] south M5    369.420      78.510       0.024 x 0.084       moved -0.192 +0.000
tx_out_tdata[29] south M5    370.620      77.310       0.024 x 0.084       moved +1.200 +0.000
tx_out_tdata[30] south M5    371.820      76.110       0.024 x 0.084       moved +2.496 +0.000
tx_out_tdata[31] south M5    373.020      74.910       0.024 x 0.084       moved +3.024 +0.000
tx_out_tvalid    south M5    334.236      113.694      0.024 x 0.084       moved +0.528 +0.000
VDD              core  M7    8.720        439.210      0.544 x 123.678     new shape
VDD              core  M7    10.000       437.930      0.544 x 123.678     unchanged
VDD              core  M7    11.280       436.650      0.544 x 123.678     new shape
VDD              core  M7    20.000       427.930      0.544 x 123.678     unchanged
VDD              core  M7    30.000       417.930      0.544 x 123.678     unchanged
VDD              core  M7    40.000       407.930      0.544 x 123.678     unchanged
VDD              core  M7    48.720       399.210      0.544 x 123.678     new shape
VDD              core  M7    50.000       397.930      0.544 x 123.678     unchanged
VDD              core  M7    51.280       396.650      0.544 x 123.678     new shape
VDD              core  M7    60.000       387.930      0.544 x 123.678     unchanged
VDD              core  M7    70.000       377.930      0.544 x 123.678     unchanged
VDD              core  M7    80.000       367.930      0.544 x 123.678     unchanged
VDD              core  M7    88.720       359.210      0.544 x 123.678     new shape
VDD              core  M7    90.000       357.930      0.544 x 123.678     unchanged
VDD              core  M7    91.280       356.650      0.544 x 123.678     new shape
VDD              core  M7    100.000      347.930      0.544 x 123.678     unchanged
VDD              core  M7    110.000      337.930      0.544 x 123.678     unchanged
VDD              core  M7    120.000      327.930      0.544 x 123.678     unchanged
VDD              core  M7    128.720      319.210      0.544 x 123.678     new shape
VDD              core  M7    130.000      317.930      0.544 x 123.678     unchanged
VDD              core  M7    131.280      316.650      0.544 x 123.678     new shape
VDD              core  M7    140.000      307.930      0.544 x 123.678     unchanged
VDD              core  M7    150.000      297.930      0.544 x 123.678     unchanged
VDD              core  M7    160.000      287.930      0.544 x 123.678     unchanged
VDD              core  M7    168.720      279.210      0.544 x 123.678     new shape
VDD              core  M7    170.000      277.930      0.544 x 123.678     unchanged
VDD              core  M7    171.280      276.650      0.544 x 123.678     new shape
VDD              core  M7    180.000      267.930      0.544 x 123.678     unchanged
VDD              core  M7    190.000      257.930      0.544 x 123.678     unchanged
VDD              core  M7    200.000      247.930      0.544 x 123.678     unchanged
VDD              core  M7    208.720      239.210      0.544 x 123.678     new shape
VDD              core  M7    210.000      237.930      0.544 x 123.678     unchanged
VDD              core  M7    211.280      236.650      0.544 x 123.678     new shape
VDD              core  M7    220.000      227.930      0.544 x 123.678     unchanged
VDD              core  M7    230.000      217.930      0.544 x 123.678     unchanged
VDD              core  M7    240.000      207.930      0.544 x 123.678     unchanged
VDD              core  M7    248.720      199.210      0.544 x 123.678     new shape
VDD              core  M7    250.000      197.930      0.544 x 123.678     unchanged
VDD              core  M7    251.280      196.650      0.544 x 123.678     new shape
VDD              core  M7    260.000      187.930      0.544 x 123.678     unchanged
VDD              core  M7    270.000      177.930      0.544 x 123.678     unchanged
VDD              core  M7    280.000      167.930      0.544 x 123.678     unchanged
VDD              core  M7    288.720      159.210      0.544 x 123.678     new shape
VDD              core  M7    290.000      157.930      0.544 x 123.678     unchanged
VDD              core  M7    291.280      156.650      0.544 x 123.678     new shape
VDD              core  M7    300.000      147.930      0.544 x 123.678     unchanged
VDD              core  M7    310.000      137.930      0.544 x 123.678     unchanged
VDD              core  M7    320.000      127.930      0.544 x 123.678     unchanged
VDD              core  M7    328.720      119.210      0.544 x 123.678     new shape
VDD              core  M7    330.000      117.930      0.544 x 123.678     unchanged
VDD              core  M7    331.280      116.650      0.544 x 123.678     new shape
VDD              core  M7    340.000      107.930      0.544 x 123.678     unchanged
VDD              core  M7    350.000      97.930       0.544 x 123.678     unchanged
VDD              core  M7    360.000      87.930       0.544 x 123.678     unchanged
VDD              core  M7    368.720      79.210       0.544 x 123.678     new shape
VDD              core  M7    370.000      77.930       0.544 x 123.678     unchanged
VDD              core  M7    371.280      76.650       0.544 x 123.678     new shape
VDD              core  M7    380.000      67.930       0.544 x 123.678     unchanged
VDD              core  M7    390.000      57.930       0.544 x 123.678     unchanged
VDD              core  M7    400.000      47.930       0.544 x 123.678     unchanged
VDD              core  M7    408.720      39.210       0.544 x 123.678     new shape
VDD              core  M7    410.000      37.930       0.544 x 123.678     unchanged
VDD              core  M7    411.280      36.650       0.544 x 123.678     new shape
VDD              core  M7    420.000      27.930       0.544 x 123.678     unchanged
VDD              core  M7    430.000      17.930       0.544 x 123.678     unchanged
VDD              core  M7    440.000      7.930        0.544 x 123.678     unchanged
VSS              core  M7    13.720       434.210      0.544 x 123.678     new shape
VSS              core  M7    15.000       432.930      0.544 x 123.678     unchanged
VSS              core  M7    16.280       431.650      0.544 x 123.678     new shape
VSS              core  M7    25.000       422.930      0.544 x 123.678     unchanged
VSS              core  M7    35.000       412.930      0.544 x 123.678     unchanged
VSS              core  M7    45.000       402.930      0.544 x 123.678     unchanged
VSS              core  M7    53.720       394.210      0.544 x 123.678     new shape
VSS              core  M7    55.000       392.930      0.544 x 123.678     unchanged
VSS              core  M7    56.280       391.650      0.544 x 123.678     new shape
VSS              core  M7    65.000       382.930      0.544 x 123.678     unchanged
VSS              core  M7    75.000       372.930      0.544 x 123.678     unchanged
VSS              core  M7    85.000       362.930      0.544 x 123.678     unchanged
VSS              core  M7    93.720       354.210      0.544 x 123.678     new shape
VSS              core  M7    95.000       352.930      0.544 x 123.678     unchanged
VSS              core  M7    96.280       351.650      0.544 x 123.678     new shape
VSS              core  M7    105.000      342.930      0.544 x 123.678     unchanged
VSS              core  M7    115.000      332.930      0.544 x 123.678     unchanged
VSS              core  M7    125.000      322.930      0.544 x 123.678     unchanged
VSS              core  M7    133.720      314.210      0.544 x 123.678     new shape
VSS              core  M7    135.000      312.930      0.544 x 123.678     unchanged
VSS              core  M7    136.280      311.650      0.544 x 123.678     new shape
VSS              core  M7    145.000      302.930      0.544 x 123.678     unchanged
VSS              core  M7    155.000      292.930      0.544 x 123.678     unchanged
VSS              core  M7    165.000      282.930      0.544 x 123.678     unchanged
VSS              core  M7    173.720      274.210      0.544 x 123.678     new shape
VSS              core  M7    175.000      272.930      0.544 x 123.678     unchanged
VSS              core  M7    176.280      271.650      0.544 x 123.678     new shape
VSS              core  M7    185.000      262.930      0.544 x 123.678     unchanged
VSS              core  M7    195.000      252.930      0.544 x 123.678     unchanged
VSS              core  M7    205.000      242.930      0.544 x 123.678     unchanged
VSS              core  M7    213.720      234.210      0.544 x 123.678     new shape
VSS              core  M7    215.000      232.930      0.544 x 123.678     unchanged
VSS              core  M7    216.280      231.650      0.544 x 123.678     new shape
VSS              core  M7    225.000      222.930      0.544 x 123.678     unchanged
VSS              core  M7    235.000      212.930      0.544 x 123.678     unchanged
VSS              core  M7    245.000      202.930      0.544 x 123.678     unchanged
VSS              core  M7    253.720      194.210      0.544 x 123.678     new shape
VSS              core  M7    255.000      192.930      0.544 x 123.678     unchanged
VSS              core  M7    256.280      191.650      0.544 x 123.678     new shape
VSS              core  M7    265.000      182.930      0.544 x 123.678     unchanged
VSS              core  M7    275.000      172.930      0.544 x 123.678     unchanged
VSS              core  M7    285.000      162.930      0.544 x 123.678     unchanged
VSS              core  M7    293.720      154.210      0.544 x 123.678     new shape
VSS              core  M7    295.000      152.930      0.544 x 123.678     unchanged
VSS              core  M7    296.280      151.650      0.544 x 123.678     new shape
VSS              core  M7    305.000      142.930      0.544 x 123.678     unchanged
VSS              core  M7    315.000      132.930      0.544 x 123.678     unchanged
VSS              core  M7    325.000      122.930      0.544 x 123.678     unchanged
VSS              core  M7    333.720      114.210      0.544 x 123.678     new shape
VSS              core  M7    335.000      112.930      0.544 x 123.678     unchanged
VSS              core  M7    336.280      111.650      0.544 x 123.678     new shape
VSS              core  M7    345.000      102.930      0.544 x 123.678     unchanged
VSS              core  M7    355.000      92.930       0.544 x 123.678     unchanged
VSS              core  M7    365.000      82.930       0.544 x 123.678     unchanged
VSS              core  M7    373.720      74.210       0.544 x 123.678     new shape
VSS              core  M7    375.000      72.930       0.544 x 123.678     unchanged
VSS              core  M7    376.280      71.650       0.544 x 123.678     new shape
VSS              core  M7    385.000      62.930       0.544 x 123.678     unchanged
VSS              core  M7    395.000      52.930       0.544 x 123.678     unchanged
VSS              core  M7    405.000      42.930       0.544 x 123.678     unchanged
VSS              core  M7    413.720      34.210       0.544 x 123.678     new shape
VSS              core  M7    415.000      32.930       0.544 x 123.678     unchanged
VSS              core  M7    416.280      31.650       0.544 x 123.678     new shape
VSS              core  M7    425.000      22.930       0.544 x 123.678     unchanged
VSS              core  M7    435.000      12.930       0.544 x 123.678     unchanged
VSS              core  M7    445.000      2.930        0.544 x 123.678     unchanged
================ ===== ===== ============ ============ =================== ====================
