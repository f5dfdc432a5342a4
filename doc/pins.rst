.. Written by scripts/pin_table.py from the release 3.1 abstract of run r23; do not edit.

Pins of release 3.1 (run r23)
=============================

Every pin shape of the abstract, x at the shape's centre from the west edge of the placed instance. A move is given in um as x and y, from release 3.0's abstract.

================ ===== ===== ============ ============ =================== ============================================================
pin              edge  layer x in R0 (um) x in MY (um) width x length (um) change since 3.0
================ ===== ===== ============ ============ =================== ============================================================
apb_clk          north M5    56.124       377.658      0.024 x 0.084       unchanged
apb_paddr[0]     north M5    57.516       376.266      0.024 x 0.084       unchanged
apb_paddr[1]     north M5    57.756       376.026      0.024 x 0.084       unchanged
apb_paddr[2]     north M5    58.044       375.738      0.024 x 0.084       unchanged
apb_paddr[3]     north M5    58.428       375.354      0.024 x 0.084       unchanged
apb_paddr[4]     north M5    58.572       375.210      0.024 x 0.084       unchanged
apb_paddr[5]     north M5    58.860       374.922      0.024 x 0.084       unchanged
apb_paddr[6]     north M5    59.148       374.634      0.024 x 0.084       unchanged
apb_paddr[7]     north M5    59.388       374.394      0.024 x 0.084       unchanged
apb_paddr[8]     north M5    59.676       374.106      0.024 x 0.084       unchanged
apb_paddr[9]     north M5    59.964       373.818      0.024 x 0.084       unchanged
apb_paddr[10]    north M5    60.204       373.578      0.024 x 0.084       unchanged
apb_paddr[11]    north M5    60.492       373.290      0.024 x 0.084       unchanged
apb_penable      north M5    56.940       376.842      0.024 x 0.084       unchanged
apb_prdata[0]    north M5    70.572       363.210      0.024 x 0.084       unchanged
apb_prdata[1]    north M5    70.860       362.922      0.024 x 0.084       unchanged
apb_prdata[2]    north M5    71.148       362.634      0.024 x 0.084       unchanged
apb_prdata[3]    north M5    71.388       362.394      0.024 x 0.084       unchanged
apb_prdata[4]    north M5    71.676       362.106      0.024 x 0.084       unchanged
apb_prdata[5]    north M5    71.964       361.818      0.024 x 0.084       unchanged
apb_prdata[6]    north M5    72.204       361.578      0.024 x 0.084       unchanged
apb_prdata[7]    north M5    72.492       361.290      0.024 x 0.084       unchanged
apb_prdata[8]    north M5    72.780       361.002      0.024 x 0.084       unchanged
apb_prdata[9]    north M5    73.068       360.714      0.024 x 0.084       unchanged
apb_prdata[10]   north M5    73.308       360.474      0.024 x 0.084       unchanged
apb_prdata[11]   north M5    73.596       360.186      0.024 x 0.084       unchanged
apb_prdata[12]   north M5    73.884       359.898      0.024 x 0.084       unchanged
apb_prdata[13]   north M5    74.124       359.658      0.024 x 0.084       unchanged
apb_prdata[14]   north M5    74.412       359.370      0.024 x 0.084       unchanged
apb_prdata[15]   north M5    74.700       359.082      0.024 x 0.084       unchanged
apb_prdata[16]   north M5    74.940       358.842      0.024 x 0.084       unchanged
apb_prdata[17]   north M5    75.228       358.554      0.024 x 0.084       unchanged
apb_prdata[18]   north M5    75.516       358.266      0.024 x 0.084       unchanged
apb_prdata[19]   north M5    75.756       358.026      0.024 x 0.084       unchanged
apb_prdata[20]   north M5    76.044       357.738      0.024 x 0.084       unchanged
apb_prdata[21]   north M5    76.332       357.450      0.024 x 0.084       unchanged
apb_prdata[22]   north M5    76.572       357.210      0.024 x 0.084       unchanged
apb_prdata[23]   north M5    76.860       356.922      0.024 x 0.084       unchanged
apb_prdata[24]   north M5    77.148       356.634      0.024 x 0.084       unchanged
apb_prdata[25]   north M5    77.388       356.394      0.024 x 0.084       unchanged
apb_prdata[26]   north M5    77.676       356.106      0.024 x 0.084       unchanged
apb_prdata[27]   north M5    77.964       355.818      0.024 x 0.084       unchanged
apb_prdata[28]   north M5    78.252       355.530      0.024 x 0.084       unchanged
apb_prdata[29]   north M5    78.492       355.290      0.024 x 0.084       unchanged
apb_prdata[30]   north M5    78.780       355.002      0.024 x 0.084       unchanged
apb_prdata[31]   north M5    79.068       354.714      0.024 x 0.084       unchanged
apb_pready       north M5    79.308       354.474      0.024 x 0.084       unchanged
apb_psel         north M5    56.700       377.082      0.024 x 0.084       unchanged
apb_pslverr      north M5    79.596       354.186      0.024 x 0.084       unchanged
apb_pstrb[0]     north M5    69.516       364.266      0.024 x 0.084       unchanged
apb_pstrb[1]     north M5    69.756       364.026      0.024 x 0.084       unchanged
apb_pstrb[2]     north M5    70.044       363.738      0.024 x 0.084       unchanged
apb_pstrb[3]     north M5    70.332       363.450      0.024 x 0.084       unchanged
apb_pwdata[0]    north M5    60.780       373.002      0.024 x 0.084       unchanged
apb_pwdata[1]    north M5    61.068       372.714      0.024 x 0.084       unchanged
apb_pwdata[2]    north M5    61.308       372.474      0.024 x 0.084       unchanged
apb_pwdata[3]    north M5    61.596       372.186      0.024 x 0.084       unchanged
apb_pwdata[4]    north M5    61.884       371.898      0.024 x 0.084       unchanged
apb_pwdata[5]    north M5    62.124       371.658      0.024 x 0.084       unchanged
apb_pwdata[6]    north M5    62.412       371.370      0.024 x 0.084       unchanged
apb_pwdata[7]    north M5    62.700       371.082      0.024 x 0.084       unchanged
apb_pwdata[8]    north M5    62.940       370.842      0.024 x 0.084       unchanged
apb_pwdata[9]    north M5    63.228       370.554      0.024 x 0.084       unchanged
apb_pwdata[10]   north M5    63.516       370.266      0.024 x 0.084       unchanged
apb_pwdata[11]   north M5    63.756       370.026      0.024 x 0.084       unchanged
apb_pwdata[12]   north M5    64.044       369.738      0.024 x 0.084       unchanged
apb_pwdata[13]   north M5    64.332       369.450      0.024 x 0.084       unchanged
apb_pwdata[14]   north M5    64.572       369.210      0.024 x 0.084       unchanged
apb_pwdata[15]   north M5    64.812       368.970      0.024 x 0.084       unchanged
apb_pwdata[16]   north M5    65.148       368.634      0.024 x 0.084       unchanged
apb_pwdata[17]   north M5    65.388       368.394      0.024 x 0.084       unchanged
apb_pwdata[18]   north M5    65.676       368.106      0.024 x 0.084       unchanged
apb_pwdata[19]   north M5    65.964       367.818      0.024 x 0.084       unchanged
apb_pwdata[20]   north M5    66.204       367.578      0.024 x 0.084       unchanged
apb_pwdata[21]   north M5    66.492       367.290      0.024 x 0.084       unchanged
apb_pwdata[22]   north M5    66.780       367.002      0.024 x 0.084       unchanged
apb_pwdata[23]   north M5    67.068       366.714      0.024 x 0.084       unchanged
apb_pwdata[24]   north M5    67.308       366.474      0.024 x 0.084       unchanged
apb_pwdata[25]   north M5    67.596       366.186      0.024 x 0.084       unchanged
apb_pwdata[26]   north M5    67.884       365.898      0.024 x 0.084       unchanged
apb_pwdata[27]   north M5    68.124       365.658      0.024 x 0.084       unchanged
apb_pwdata[28]   north M5    68.412       365.370      0.024 x 0.084       unchanged
apb_pwdata[29]   north M5    68.700       365.082      0.024 x 0.084       unchanged
apb_pwdata[30]   north M5    68.940       364.842      0.024 x 0.084       unchanged
apb_pwdata[31]   north M5    69.228       364.554      0.024 x 0.084       unchanged
apb_pwrite       north M5    57.228       376.554      0.024 x 0.084       unchanged
apb_rst_n        north M5    56.412       377.370      0.024 x 0.084       unchanged
core_clk         north M5    212.892      220.890      0.024 x 0.084       unchanged
core_rst_n       north M5    220.908      212.874      0.024 x 0.084       unchanged
frame_strobe     north M5    337.788      95.994       0.024 x 0.084       unchanged
irq              north M5    79.884       353.898      0.024 x 0.084       unchanged
obs_clk          south M5    382.620      51.162       0.024 x 0.084       unchanged
obs_rst_n        south M5    384.060      49.722       0.024 x 0.084       unchanged
obs_tdata[0]     south M5    386.892      46.890       0.024 x 0.084       unchanged
obs_tdata[1]     south M5    388.332      45.450       0.024 x 0.084       unchanged
obs_tdata[2]     south M5    389.724      44.058       0.024 x 0.084       unchanged
obs_tdata[3]     south M5    391.164      42.618       0.024 x 0.084       unchanged
obs_tdata[4]     south M5    392.556      41.226       0.024 x 0.084       unchanged
obs_tdata[5]     south M5    393.996      39.786       0.024 x 0.084       unchanged
obs_tdata[6]     south M5    395.436      38.346       0.024 x 0.084       unchanged
obs_tdata[7]     south M5    396.828      36.954       0.024 x 0.084       unchanged
obs_tdata[8]     south M5    398.268      35.514       0.024 x 0.084       unchanged
obs_tdata[9]     south M5    399.660      34.122       0.024 x 0.084       unchanged
obs_tdata[10]    south M5    401.100      32.682       0.024 x 0.084       unchanged
obs_tdata[11]    south M5    402.492      31.290       0.024 x 0.084       unchanged
obs_tdata[12]    south M5    403.932      29.850       0.024 x 0.084       unchanged
obs_tdata[13]    south M5    405.372      28.410       0.024 x 0.084       unchanged
obs_tdata[14]    south M5    406.764      27.018       0.024 x 0.084       unchanged
obs_tdata[15]    south M5    408.204      25.578       0.024 x 0.084       unchanged
obs_tdata[16]    south M5    409.596      24.186       0.024 x 0.084       unchanged
obs_tdata[17]    south M5    411.036      22.746       0.024 x 0.084       unchanged
obs_tdata[18]    south M5    412.476      21.306       0.024 x 0.084       unchanged
obs_tdata[19]    south M5    413.868      19.914       0.024 x 0.084       unchanged
obs_tdata[20]    south M5    415.308      18.474       0.024 x 0.084       unchanged
obs_tdata[21]    south M5    416.700      17.082       0.024 x 0.084       unchanged
obs_tdata[22]    south M5    418.140      15.642       0.024 x 0.084       unchanged
obs_tdata[23]    south M5    419.532      14.250       0.024 x 0.084       unchanged
obs_tdata[24]    south M5    420.972      12.810       0.024 x 0.084       unchanged
obs_tdata[25]    south M5    422.412      11.370       0.024 x 0.084       unchanged
obs_tdata[26]    south M5    423.804      9.978        0.024 x 0.084       unchanged
obs_tdata[27]    south M5    425.244      8.538        0.024 x 0.084       unchanged
obs_tdata[28]    south M5    426.636      7.146        0.024 x 0.084       unchanged
obs_tdata[29]    south M5    428.076      5.706        0.024 x 0.084       unchanged
obs_tdata[30]    south M5    429.516      4.266        0.024 x 0.084       unchanged
obs_tdata[31]    south M5    430.908      2.874        0.024 x 0.084       unchanged
obs_tvalid       south M5    385.452      48.330       0.024 x 0.084       unchanged
scan_en          north M5    216.876      216.906      0.024 x 0.084       unchanged
scan_in[0]       north M5    5.484        428.298      0.024 x 0.084       unchanged
scan_in[1]       north M5    18.684       415.098      0.024 x 0.084       unchanged
scan_in[2]       north M5    31.884       401.898      0.024 x 0.084       unchanged
scan_in[3]       north M5    45.084       388.698      0.024 x 0.084       unchanged
scan_in[4]       north M5    58.332       375.450      0.024 x 0.084       unchanged
scan_in[5]       north M5    71.532       362.250      0.024 x 0.084       unchanged
scan_in[6]       north M5    84.732       349.050      0.024 x 0.084       unchanged
scan_in[7]       north M5    97.980       335.802      0.024 x 0.084       unchanged
scan_in[8]       north M5    111.180      322.602      0.024 x 0.084       unchanged
scan_in[9]       north M5    124.380      309.402      0.024 x 0.084       unchanged
scan_in[10]      north M5    137.628      296.154      0.024 x 0.084       unchanged
scan_in[11]      north M5    150.828      282.954      0.024 x 0.084       unchanged
scan_in[12]      north M5    164.028      269.754      0.024 x 0.084       unchanged
scan_in[13]      north M5    177.228      256.554      0.024 x 0.084       unchanged
scan_in[14]      north M5    190.476      243.306      0.024 x 0.084       unchanged
scan_in[15]      north M5    203.676      230.106      0.024 x 0.084       unchanged
scan_in[16]      north M5    223.500      210.282      0.024 x 0.084       unchanged
scan_in[17]      north M5    236.700      197.082      0.024 x 0.084       unchanged
scan_in[18]      north M5    249.948      183.834      0.024 x 0.084       unchanged
scan_in[19]      north M5    263.148      170.634      0.024 x 0.084       unchanged
scan_in[20]      north M5    276.348      157.434      0.024 x 0.084       unchanged
scan_in[21]      north M5    289.548      144.234      0.024 x 0.084       unchanged
scan_in[22]      north M5    302.796      130.986      0.024 x 0.084       unchanged
scan_in[23]      north M5    315.996      117.786      0.024 x 0.084       unchanged
scan_in[24]      north M5    329.196      104.586      0.024 x 0.084       unchanged
scan_in[25]      north M5    342.444      91.338       0.024 x 0.084       unchanged
scan_in[26]      north M5    355.644      78.138       0.024 x 0.084       unchanged
scan_in[27]      north M5    368.844      64.938       0.024 x 0.084       unchanged
scan_in[28]      north M5    382.092      51.690       0.024 x 0.084       unchanged
scan_in[29]      north M5    395.292      38.490       0.024 x 0.084       unchanged
scan_in[30]      north M5    408.492      25.290       0.024 x 0.084       unchanged
scan_in[31]      north M5    421.692      12.090       0.024 x 0.084       unchanged
scan_out[0]      north M5    12.060       421.722      0.024 x 0.084       unchanged
scan_out[1]      north M5    25.308       408.474      0.024 x 0.084       unchanged
scan_out[2]      north M5    38.508       395.274      0.024 x 0.084       unchanged
scan_out[3]      north M5    51.708       382.074      0.024 x 0.084       unchanged
scan_out[4]      north M5    64.908       368.874      0.024 x 0.084       unchanged
scan_out[5]      north M5    78.156       355.626      0.024 x 0.084       unchanged
scan_out[6]      north M5    91.356       342.426      0.024 x 0.084       unchanged
scan_out[7]      north M5    104.556      329.226      0.024 x 0.084       unchanged
scan_out[8]      north M5    117.804      315.978      0.024 x 0.084       unchanged
scan_out[9]      north M5    131.004      302.778      0.024 x 0.084       unchanged
scan_out[10]     north M5    144.204      289.578      0.024 x 0.084       unchanged
scan_out[11]     north M5    157.404      276.378      0.024 x 0.084       unchanged
scan_out[12]     north M5    170.652      263.130      0.024 x 0.084       unchanged
scan_out[13]     north M5    183.852      249.930      0.024 x 0.084       unchanged
scan_out[14]     north M5    197.052      236.730      0.024 x 0.084       unchanged
scan_out[15]     north M5    210.300      223.482      0.024 x 0.084       unchanged
scan_out[16]     north M5    230.124      203.658      0.024 x 0.084       unchanged
scan_out[17]     north M5    243.324      190.458      0.024 x 0.084       unchanged
scan_out[18]     north M5    256.524      177.258      0.024 x 0.084       unchanged
scan_out[19]     north M5    269.772      164.010      0.024 x 0.084       unchanged
scan_out[20]     north M5    282.972      150.810      0.024 x 0.084       unchanged
scan_out[21]     north M5    296.172      137.610      0.024 x 0.084       unchanged
scan_out[22]     north M5    309.372      124.410      0.024 x 0.084       unchanged
scan_out[23]     north M5    322.620      111.162      0.024 x 0.084       unchanged
scan_out[24]     north M5    335.820      97.962       0.024 x 0.084       unchanged
scan_out[25]     north M5    349.020      84.762       0.024 x 0.084       unchanged
scan_out[26]     north M5    362.268      71.514       0.024 x 0.084       unchanged
scan_out[27]     north M5    375.468      58.314       0.024 x 0.084       unchanged
scan_out[28]     north M5    388.668      45.114       0.024 x 0.084       unchanged
scan_out[29]     north M5    401.868      31.914       0.024 x 0.084       unchanged
scan_out[30]     north M5    415.116      18.666       0.024 x 0.084       unchanged
scan_out[31]     north M5    428.316      5.466        0.024 x 0.084       unchanged
tx_in_tdata[0]   north M5    300.108      133.674      0.024 x 0.084       unchanged
tx_in_tdata[1]   north M5    301.308      132.474      0.024 x 0.084       unchanged
tx_in_tdata[2]   north M5    302.460      131.322      0.024 x 0.084       unchanged
tx_in_tdata[3]   north M5    303.660      130.122      0.024 x 0.084       unchanged
tx_in_tdata[4]   north M5    304.812      128.970      0.024 x 0.084       unchanged
tx_in_tdata[5]   north M5    306.012      127.770      0.024 x 0.084       unchanged
tx_in_tdata[6]   north M5    307.164      126.618      0.024 x 0.084       unchanged
tx_in_tdata[7]   north M5    308.364      125.418      0.024 x 0.084       unchanged
tx_in_tdata[8]   north M5    309.516      124.266      0.024 x 0.084       unchanged
tx_in_tdata[9]   north M5    310.716      123.066      0.024 x 0.084       unchanged
tx_in_tdata[10]  north M5    311.868      121.914      0.024 x 0.084       unchanged
tx_in_tdata[11]  north M5    313.068      120.714      0.024 x 0.084       unchanged
tx_in_tdata[12]  north M5    314.220      119.562      0.024 x 0.084       unchanged
tx_in_tdata[13]  north M5    315.420      118.362      0.024 x 0.084       unchanged
tx_in_tdata[14]  north M5    316.572      117.210      0.024 x 0.084       unchanged
tx_in_tdata[15]  north M5    317.772      116.010      0.024 x 0.084       unchanged
tx_in_tdata[16]  north M5    318.972      114.810      0.024 x 0.084       unchanged
tx_in_tdata[17]  north M5    320.124      113.658      0.024 x 0.084       unchanged
tx_in_tdata[18]  north M5    321.324      112.458      0.024 x 0.084       unchanged
tx_in_tdata[19]  north M5    322.476      111.306      0.024 x 0.084       unchanged
tx_in_tdata[20]  north M5    323.676      110.106      0.024 x 0.084       unchanged
tx_in_tdata[21]  north M5    324.828      108.954      0.024 x 0.084       unchanged
tx_in_tdata[22]  north M5    326.028      107.754      0.024 x 0.084       unchanged
tx_in_tdata[23]  north M5    327.180      106.602      0.024 x 0.084       unchanged
tx_in_tdata[24]  north M5    328.380      105.402      0.024 x 0.084       unchanged
tx_in_tdata[25]  north M5    329.532      104.250      0.024 x 0.084       unchanged
tx_in_tdata[26]  north M5    330.732      103.050      0.024 x 0.084       unchanged
tx_in_tdata[27]  north M5    331.884      101.898      0.024 x 0.084       unchanged
tx_in_tdata[28]  north M5    333.084      100.698      0.024 x 0.084       unchanged
tx_in_tdata[29]  north M5    334.236      99.546       0.024 x 0.084       unchanged
tx_in_tdata[30]  north M5    335.436      98.346       0.024 x 0.084       unchanged
tx_in_tdata[31]  north M5    336.588      97.194       0.024 x 0.084       unchanged
tx_in_tvalid     north M5    298.956      134.826      0.024 x 0.084       unchanged
tx_out_tdata[0]  south M5    300.156      133.626      0.024 x 0.084       unchanged
tx_out_tdata[1]  south M5    301.404      132.378      0.024 x 0.084       unchanged
tx_out_tdata[2]  south M5    302.604      131.178      0.024 x 0.084       unchanged
tx_out_tdata[3]  south M5    303.804      129.978      0.024 x 0.084       unchanged
tx_out_tdata[4]  south M5    305.004      128.778      0.024 x 0.084       unchanged
tx_out_tdata[5]  south M5    306.252      127.530      0.024 x 0.084       unchanged
tx_out_tdata[6]  south M5    307.452      126.330      0.024 x 0.084       unchanged
tx_out_tdata[7]  south M5    308.652      125.130      0.024 x 0.084       unchanged
tx_out_tdata[8]  south M5    309.852      123.930      0.024 x 0.084       unchanged
tx_out_tdata[9]  south M5    311.100      122.682      0.024 x 0.084       unchanged
tx_out_tdata[10] south M5    312.300      121.482      0.024 x 0.084       unchanged
tx_out_tdata[11] south M5    313.500      120.282      0.024 x 0.084       unchanged
tx_out_tdata[12] south M5    314.700      119.082      0.024 x 0.084       unchanged
tx_out_tdata[13] south M5    315.948      117.834      0.024 x 0.084       unchanged
tx_out_tdata[14] south M5    317.148      116.634      0.024 x 0.084       unchanged
tx_out_tdata[15] south M5    318.348      115.434      0.024 x 0.084       unchanged
tx_out_tdata[16] south M5    319.596      114.186      0.024 x 0.084       unchanged
tx_out_tdata[17] south M5    320.796      112.986      0.024 x 0.084       unchanged
tx_out_tdata[18] south M5    321.996      111.786      0.024 x 0.084       unchanged
tx_out_tdata[19] south M5    323.196      110.586      0.024 x 0.084       unchanged
tx_out_tdata[20] south M5    324.444      109.338      0.024 x 0.084       unchanged
tx_out_tdata[21] south M5    325.644      108.138      0.024 x 0.084       unchanged
tx_out_tdata[22] south M5    326.844      106.938      0.024 x 0.084       unchanged
tx_out_tdata[23] south M5    328.044      105.738      0.024 x 0.084       unchanged
tx_out_tdata[24] south M5    329.292      104.490      0.024 x 0.084       unchanged
tx_out_tdata[25] south M5    330.492      103.290      0.024 x 0.084       unchanged
tx_out_tdata[26] south M5    331.692      102.090      0.024 x 0.084       unchanged
tx_out_tdata[27] south M5    332.892      100.890      0.024 x 0.084       unchanged
tx_out_tdata[28] south M5    334.140      99.642       0.024 x 0.084       unchanged
tx_out_tdata[29] south M5    335.340      98.442       0.024 x 0.084       unchanged
tx_out_tdata[30] south M5    336.540      97.242       0.024 x 0.084       unchanged
tx_out_tdata[31] south M5    337.740      96.042       0.024 x 0.084       unchanged
tx_out_tvalid    south M5    298.956      134.826      0.024 x 0.084       unchanged
VDD              core  M7    8.720        425.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    10.000       423.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    11.280       422.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    20.000       413.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    30.000       403.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    40.000       393.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    48.720       385.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    50.000       383.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    51.280       382.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    60.000       373.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    70.000       363.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    80.000       353.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    88.720       345.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    90.000       343.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    91.280       342.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    100.000      333.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    110.000      323.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    120.000      313.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    128.720      305.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    130.000      303.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    131.280      302.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    140.000      293.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    150.000      283.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    160.000      273.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    168.720      265.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    170.000      263.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    171.280      262.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    180.000      253.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    190.000      243.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    200.000      233.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    208.720      225.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    210.000      223.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    211.280      222.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    220.000      213.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    230.000      203.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    240.000      193.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    248.720      185.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    250.000      183.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    251.280      182.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    260.000      173.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    270.000      163.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    280.000      153.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    288.720      145.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    290.000      143.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    291.280      142.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved -0.000 -0.099
VDD              core  M7    300.000      133.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    310.000      123.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    320.000      113.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    328.720      105.062      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    330.000      103.782      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    331.280      102.502      0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved -0.000 -0.099
VDD              core  M7    340.000      93.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    350.000      83.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    360.000      73.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    368.720      65.062       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    370.000      63.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    371.280      62.502       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved -0.000 -0.099
VDD              core  M7    380.000      53.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    390.000      43.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    400.000      33.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    408.720      25.062       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    410.000      23.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    411.280      22.502       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved -0.000 -0.099
VDD              core  M7    420.000      13.782       0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VDD              core  M7    430.000      3.782        0.544 x 119.628     size 0.544 x 119.827 to 0.544 x 119.628, moved +0.000 -0.099
VSS              core  M7    13.720       420.062      0.544 x 119.628     unchanged
VSS              core  M7    15.000       418.782      0.544 x 119.628     unchanged
VSS              core  M7    16.280       417.502      0.544 x 119.628     unchanged
VSS              core  M7    25.000       408.782      0.544 x 119.628     unchanged
VSS              core  M7    35.000       398.782      0.544 x 119.628     unchanged
VSS              core  M7    45.000       388.782      0.544 x 119.628     unchanged
VSS              core  M7    53.720       380.062      0.544 x 119.628     unchanged
VSS              core  M7    55.000       378.782      0.544 x 119.628     unchanged
VSS              core  M7    56.280       377.502      0.544 x 119.628     unchanged
VSS              core  M7    65.000       368.782      0.544 x 119.628     unchanged
VSS              core  M7    75.000       358.782      0.544 x 119.628     unchanged
VSS              core  M7    85.000       348.782      0.544 x 119.628     unchanged
VSS              core  M7    93.720       340.062      0.544 x 119.628     unchanged
VSS              core  M7    95.000       338.782      0.544 x 119.628     unchanged
VSS              core  M7    96.280       337.502      0.544 x 119.628     unchanged
VSS              core  M7    105.000      328.782      0.544 x 119.628     unchanged
VSS              core  M7    115.000      318.782      0.544 x 119.628     unchanged
VSS              core  M7    125.000      308.782      0.544 x 119.628     unchanged
VSS              core  M7    133.720      300.062      0.544 x 119.628     unchanged
VSS              core  M7    135.000      298.782      0.544 x 119.628     unchanged
VSS              core  M7    136.280      297.502      0.544 x 119.628     unchanged
VSS              core  M7    145.000      288.782      0.544 x 119.628     unchanged
VSS              core  M7    155.000      278.782      0.544 x 119.628     unchanged
VSS              core  M7    165.000      268.782      0.544 x 119.628     unchanged
VSS              core  M7    173.720      260.062      0.544 x 119.628     unchanged
VSS              core  M7    175.000      258.782      0.544 x 119.628     unchanged
VSS              core  M7    176.280      257.502      0.544 x 119.628     unchanged
VSS              core  M7    185.000      248.782      0.544 x 119.628     unchanged
VSS              core  M7    195.000      238.782      0.544 x 119.628     unchanged
VSS              core  M7    205.000      228.782      0.544 x 119.628     unchanged
VSS              core  M7    213.720      220.062      0.544 x 119.628     unchanged
VSS              core  M7    215.000      218.782      0.544 x 119.628     unchanged
VSS              core  M7    216.280      217.502      0.544 x 119.628     unchanged
VSS              core  M7    225.000      208.782      0.544 x 119.628     unchanged
VSS              core  M7    235.000      198.782      0.544 x 119.628     unchanged
VSS              core  M7    245.000      188.782      0.544 x 119.628     unchanged
VSS              core  M7    253.720      180.062      0.544 x 119.628     unchanged
VSS              core  M7    255.000      178.782      0.544 x 119.628     unchanged
VSS              core  M7    256.280      177.502      0.544 x 119.628     unchanged
VSS              core  M7    265.000      168.782      0.544 x 119.628     unchanged
VSS              core  M7    275.000      158.782      0.544 x 119.628     unchanged
VSS              core  M7    285.000      148.782      0.544 x 119.628     unchanged
VSS              core  M7    293.720      140.062      0.544 x 119.628     unchanged
VSS              core  M7    295.000      138.782      0.544 x 119.628     unchanged
VSS              core  M7    296.280      137.502      0.544 x 119.628     unchanged
VSS              core  M7    305.000      128.782      0.544 x 119.628     unchanged
VSS              core  M7    315.000      118.782      0.544 x 119.628     unchanged
VSS              core  M7    325.000      108.782      0.544 x 119.628     unchanged
VSS              core  M7    333.720      100.062      0.544 x 119.628     unchanged
VSS              core  M7    335.000      98.782       0.544 x 119.628     unchanged
VSS              core  M7    336.280      97.502       0.544 x 119.628     unchanged
VSS              core  M7    345.000      88.782       0.544 x 119.628     unchanged
VSS              core  M7    355.000      78.782       0.544 x 119.628     unchanged
VSS              core  M7    365.000      68.782       0.544 x 119.628     unchanged
VSS              core  M7    373.720      60.062       0.544 x 119.628     unchanged
VSS              core  M7    375.000      58.782       0.544 x 119.628     unchanged
VSS              core  M7    376.280      57.502       0.544 x 119.628     unchanged
VSS              core  M7    385.000      48.782       0.544 x 119.628     unchanged
VSS              core  M7    395.000      38.782       0.544 x 119.628     unchanged
VSS              core  M7    405.000      28.782       0.544 x 119.628     unchanged
VSS              core  M7    413.720      20.062       0.544 x 119.628     unchanged
VSS              core  M7    415.000      18.782       0.544 x 119.628     unchanged
VSS              core  M7    416.280      17.502       0.544 x 119.628     unchanged
VSS              core  M7    425.000      8.782        0.544 x 119.628     unchanged
================ ===== ===== ============ ============ =================== ============================================================
