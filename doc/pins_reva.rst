Illkirch-XTC revision A pins
============================

This table is written by scripts/pin_table.tcl from the routed database
of run release_1_4 and is not edited by hand. The die is 257.472 x 162.540 um
with its origin at the south-west corner. Each pin is one rectangle on
the die edge, and its position is the centre of that rectangle in um.

=====  ====  =====  =============  ========================
Side   Pins  Layer  Shape (um)     Span along the edge (um)
=====  ====  =====  =============  ========================
west   67    M4     0.200 x 0.024  49.596 to 112.956
north  103   M5     0.024 x 0.200  6.012 to 194.460
east   66    M4     0.200 x 0.024  50.076 to 112.476
=====  ====  =====  =============  ========================

==============  =========  =====  =====  =======  =======
Pin             Direction  Side   Layer  x        y
==============  =========  =====  =====  =======  =======
in_valid        input      west   M4     0.100    112.956
in_ready        output     west   M4     0.100    111.996
in_last         input      west   M4     0.100    111.036
in_data[0]      input      west   M4     0.100    110.076
in_data[1]      input      west   M4     0.100    109.116
in_data[2]      input      west   M4     0.100    108.156
in_data[3]      input      west   M4     0.100    107.196
in_data[4]      input      west   M4     0.100    106.236
in_data[5]      input      west   M4     0.100    105.276
in_data[6]      input      west   M4     0.100    104.316
in_data[7]      input      west   M4     0.100    103.356
in_data[8]      input      west   M4     0.100    102.396
in_data[9]      input      west   M4     0.100    101.436
in_data[10]     input      west   M4     0.100    100.476
in_data[11]     input      west   M4     0.100    99.516
in_data[12]     input      west   M4     0.100    98.556
in_data[13]     input      west   M4     0.100    97.596
in_data[14]     input      west   M4     0.100    96.636
in_data[15]     input      west   M4     0.100    95.676
in_data[16]     input      west   M4     0.100    94.716
in_data[17]     input      west   M4     0.100    93.756
in_data[18]     input      west   M4     0.100    92.796
in_data[19]     input      west   M4     0.100    91.836
in_data[20]     input      west   M4     0.100    90.876
in_data[21]     input      west   M4     0.100    89.916
in_data[22]     input      west   M4     0.100    88.956
in_data[23]     input      west   M4     0.100    87.996
in_data[24]     input      west   M4     0.100    87.036
in_data[25]     input      west   M4     0.100    86.076
in_data[26]     input      west   M4     0.100    85.116
in_data[27]     input      west   M4     0.100    84.156
in_data[28]     input      west   M4     0.100    83.196
in_data[29]     input      west   M4     0.100    82.236
in_data[30]     input      west   M4     0.100    81.276
in_data[31]     input      west   M4     0.100    80.316
in_data[32]     input      west   M4     0.100    79.356
in_data[33]     input      west   M4     0.100    78.396
in_data[34]     input      west   M4     0.100    77.436
in_data[35]     input      west   M4     0.100    76.476
in_data[36]     input      west   M4     0.100    75.516
in_data[37]     input      west   M4     0.100    74.556
in_data[38]     input      west   M4     0.100    73.596
in_data[39]     input      west   M4     0.100    72.636
in_data[40]     input      west   M4     0.100    71.676
in_data[41]     input      west   M4     0.100    70.716
in_data[42]     input      west   M4     0.100    69.756
in_data[43]     input      west   M4     0.100    68.796
in_data[44]     input      west   M4     0.100    67.836
in_data[45]     input      west   M4     0.100    66.876
in_data[46]     input      west   M4     0.100    65.916
in_data[47]     input      west   M4     0.100    64.956
in_data[48]     input      west   M4     0.100    63.996
in_data[49]     input      west   M4     0.100    63.036
in_data[50]     input      west   M4     0.100    62.076
in_data[51]     input      west   M4     0.100    61.116
in_data[52]     input      west   M4     0.100    60.156
in_data[53]     input      west   M4     0.100    59.196
in_data[54]     input      west   M4     0.100    58.236
in_data[55]     input      west   M4     0.100    57.276
in_data[56]     input      west   M4     0.100    56.316
in_data[57]     input      west   M4     0.100    55.356
in_data[58]     input      west   M4     0.100    54.396
in_data[59]     input      west   M4     0.100    53.436
in_data[60]     input      west   M4     0.100    52.476
in_data[61]     input      west   M4     0.100    51.516
in_data[62]     input      west   M4     0.100    50.556
in_data[63]     input      west   M4     0.100    49.596
scan_en         input      north  M5     6.012    162.440
scan_mode       input      north  M5     7.788    162.440
scan_in[0]      input      north  M5     9.612    162.440
scan_in[1]      input      north  M5     11.388   162.440
scan_in[2]      input      north  M5     13.212   162.440
scan_in[3]      input      north  M5     14.988   162.440
scan_in[4]      input      north  M5     16.812   162.440
scan_in[5]      input      north  M5     18.588   162.440
scan_in[6]      input      north  M5     20.412   162.440
scan_in[7]      input      north  M5     22.188   162.440
scan_out[0]     output     north  M5     24.012   162.440
scan_out[1]     output     north  M5     25.788   162.440
scan_out[2]     output     north  M5     27.612   162.440
scan_out[3]     output     north  M5     29.388   162.440
scan_out[4]     output     north  M5     31.212   162.440
scan_out[5]     output     north  M5     32.988   162.440
scan_out[6]     output     north  M5     34.812   162.440
scan_out[7]     output     north  M5     36.588   162.440
presetn         input      north  M5     38.412   162.440
pclk            input      north  M5     40.188   162.440
apb_psel        input      north  M5     42.012   162.440
apb_penable     input      north  M5     43.788   162.440
apb_pwrite      input      north  M5     45.612   162.440
apb_paddr[0]    input      north  M5     47.388   162.440
apb_paddr[1]    input      north  M5     49.212   162.440
apb_paddr[2]    input      north  M5     50.988   162.440
apb_paddr[3]    input      north  M5     52.812   162.440
apb_paddr[4]    input      north  M5     54.588   162.440
apb_paddr[5]    input      north  M5     56.412   162.440
apb_paddr[6]    input      north  M5     58.188   162.440
apb_paddr[7]    input      north  M5     60.012   162.440
apb_paddr[8]    input      north  M5     61.788   162.440
apb_paddr[9]    input      north  M5     63.612   162.440
apb_paddr[10]   input      north  M5     65.388   162.440
apb_paddr[11]   input      north  M5     67.212   162.440
apb_pwdata[0]   input      north  M5     68.988   162.440
apb_pwdata[1]   input      north  M5     70.812   162.440
apb_pwdata[2]   input      north  M5     72.588   162.440
apb_pwdata[3]   input      north  M5     74.412   162.440
apb_pwdata[4]   input      north  M5     76.188   162.440
apb_pwdata[5]   input      north  M5     78.012   162.440
apb_pwdata[6]   input      north  M5     79.788   162.440
apb_pwdata[7]   input      north  M5     81.612   162.440
apb_pwdata[8]   input      north  M5     83.388   162.440
apb_pwdata[9]   input      north  M5     85.212   162.440
apb_pwdata[10]  input      north  M5     86.988   162.440
apb_pwdata[11]  input      north  M5     88.812   162.440
apb_pwdata[12]  input      north  M5     90.588   162.440
apb_pwdata[13]  input      north  M5     92.412   162.440
apb_pwdata[14]  input      north  M5     94.188   162.440
clk_core        input      north  M5     98.652   162.440
apb_pwdata[15]  input      north  M5     102.684  162.440
apb_pwdata[16]  input      north  M5     104.460  162.440
apb_pwdata[17]  input      north  M5     106.284  162.440
apb_pwdata[18]  input      north  M5     108.060  162.440
apb_pwdata[19]  input      north  M5     109.884  162.440
apb_pwdata[20]  input      north  M5     111.660  162.440
apb_pwdata[21]  input      north  M5     113.484  162.440
apb_pwdata[22]  input      north  M5     115.260  162.440
apb_pwdata[23]  input      north  M5     117.084  162.440
apb_pwdata[24]  input      north  M5     118.860  162.440
apb_pwdata[25]  input      north  M5     120.684  162.440
apb_pwdata[26]  input      north  M5     122.460  162.440
apb_pwdata[27]  input      north  M5     124.284  162.440
apb_pwdata[28]  input      north  M5     126.060  162.440
apb_pwdata[29]  input      north  M5     127.884  162.440
apb_pwdata[30]  input      north  M5     129.660  162.440
apb_pwdata[31]  input      north  M5     131.484  162.440
apb_prdata[0]   output     north  M5     133.260  162.440
apb_prdata[1]   output     north  M5     135.084  162.440
apb_prdata[2]   output     north  M5     136.860  162.440
apb_prdata[3]   output     north  M5     138.684  162.440
apb_prdata[4]   output     north  M5     140.460  162.440
apb_prdata[5]   output     north  M5     142.284  162.440
apb_prdata[6]   output     north  M5     144.060  162.440
apb_prdata[7]   output     north  M5     145.884  162.440
apb_prdata[8]   output     north  M5     147.660  162.440
apb_prdata[9]   output     north  M5     149.484  162.440
apb_prdata[10]  output     north  M5     151.260  162.440
apb_prdata[11]  output     north  M5     153.084  162.440
apb_prdata[12]  output     north  M5     154.860  162.440
apb_prdata[13]  output     north  M5     156.684  162.440
apb_prdata[14]  output     north  M5     158.460  162.440
apb_prdata[15]  output     north  M5     160.284  162.440
apb_prdata[16]  output     north  M5     162.060  162.440
apb_prdata[17]  output     north  M5     163.884  162.440
apb_prdata[18]  output     north  M5     165.660  162.440
apb_prdata[19]  output     north  M5     167.484  162.440
apb_prdata[20]  output     north  M5     169.260  162.440
apb_prdata[21]  output     north  M5     171.084  162.440
apb_prdata[22]  output     north  M5     172.860  162.440
apb_prdata[23]  output     north  M5     174.684  162.440
apb_prdata[24]  output     north  M5     176.460  162.440
apb_prdata[25]  output     north  M5     178.284  162.440
apb_prdata[26]  output     north  M5     180.060  162.440
apb_prdata[27]  output     north  M5     181.884  162.440
apb_prdata[28]  output     north  M5     183.660  162.440
apb_prdata[29]  output     north  M5     185.484  162.440
apb_prdata[30]  output     north  M5     187.260  162.440
apb_prdata[31]  output     north  M5     189.084  162.440
apb_pready      output     north  M5     190.860  162.440
apb_pslverr     output     north  M5     192.684  162.440
rst_core_n      input      north  M5     194.460  162.440
pk_valid        output     east   M4     257.372  112.476
pk_ready        input      east   M4     257.372  111.516
pk_data[0]      output     east   M4     257.372  110.556
pk_data[1]      output     east   M4     257.372  109.596
pk_data[2]      output     east   M4     257.372  108.636
pk_data[3]      output     east   M4     257.372  107.676
pk_data[4]      output     east   M4     257.372  106.716
pk_data[5]      output     east   M4     257.372  105.756
pk_data[6]      output     east   M4     257.372  104.796
pk_data[7]      output     east   M4     257.372  103.836
pk_data[8]      output     east   M4     257.372  102.876
pk_data[9]      output     east   M4     257.372  101.916
pk_data[10]     output     east   M4     257.372  100.956
pk_data[11]     output     east   M4     257.372  99.996
pk_data[12]     output     east   M4     257.372  99.036
pk_data[13]     output     east   M4     257.372  98.076
pk_data[14]     output     east   M4     257.372  97.116
pk_data[15]     output     east   M4     257.372  96.156
pk_data[16]     output     east   M4     257.372  95.196
pk_data[17]     output     east   M4     257.372  94.236
pk_data[18]     output     east   M4     257.372  93.276
pk_data[19]     output     east   M4     257.372  92.316
pk_data[20]     output     east   M4     257.372  91.356
pk_data[21]     output     east   M4     257.372  90.396
pk_data[22]     output     east   M4     257.372  89.436
pk_data[23]     output     east   M4     257.372  88.476
pk_data[24]     output     east   M4     257.372  87.516
pk_data[25]     output     east   M4     257.372  86.556
pk_data[26]     output     east   M4     257.372  85.596
pk_data[27]     output     east   M4     257.372  84.636
pk_data[28]     output     east   M4     257.372  83.676
pk_data[29]     output     east   M4     257.372  82.716
pk_data[30]     output     east   M4     257.372  81.756
pk_data[31]     output     east   M4     257.372  80.796
pk_data[32]     output     east   M4     257.372  79.836
pk_data[33]     output     east   M4     257.372  78.876
pk_data[34]     output     east   M4     257.372  77.916
pk_data[35]     output     east   M4     257.372  76.956
pk_data[36]     output     east   M4     257.372  75.996
pk_data[37]     output     east   M4     257.372  75.036
pk_data[38]     output     east   M4     257.372  74.076
pk_data[39]     output     east   M4     257.372  73.116
pk_data[40]     output     east   M4     257.372  72.156
pk_data[41]     output     east   M4     257.372  71.196
pk_data[42]     output     east   M4     257.372  70.236
pk_data[43]     output     east   M4     257.372  69.276
pk_data[44]     output     east   M4     257.372  68.316
pk_data[45]     output     east   M4     257.372  67.356
pk_data[46]     output     east   M4     257.372  66.396
pk_data[47]     output     east   M4     257.372  65.436
pk_data[48]     output     east   M4     257.372  64.476
pk_data[49]     output     east   M4     257.372  63.516
pk_data[50]     output     east   M4     257.372  62.556
pk_data[51]     output     east   M4     257.372  61.596
pk_data[52]     output     east   M4     257.372  60.636
pk_data[53]     output     east   M4     257.372  59.676
pk_data[54]     output     east   M4     257.372  58.716
pk_data[55]     output     east   M4     257.372  57.756
pk_data[56]     output     east   M4     257.372  56.796
pk_data[57]     output     east   M4     257.372  55.836
pk_data[58]     output     east   M4     257.372  54.876
pk_data[59]     output     east   M4     257.372  53.916
pk_data[60]     output     east   M4     257.372  52.956
pk_data[61]     output     east   M4     257.372  51.996
pk_data[62]     output     east   M4     257.372  51.036
pk_data[63]     output     east   M4     257.372  50.076
==============  =========  =====  =====  =======  =======
