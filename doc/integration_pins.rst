.. list-table:: Signal pins on the 201.906 x 281.880 um die, written by ``scripts/pin_map.tcl`` from the final database
   :header-rows: 1

   * - port
     - direction
     - side
     - layer
     - position (um)
   * - ``in_data[9:0]``
     - input
     - west
     - M4
     - 116.748 to 123.660 (bit 0 to 9, 0.768 apart)
   * - ``in_eol``
     - input
     - west
     - M4
     - 124.428
   * - ``in_ready``
     - output
     - west
     - M4
     - 125.196
   * - ``in_sof``
     - input
     - west
     - M4
     - 125.964
   * - ``in_valid``
     - input
     - west
     - M4
     - 126.732
   * - ``clk_pix``
     - input
     - south
     - M5
     - 6.156
   * - ``rst_pix_n``
     - input
     - south
     - M5
     - 6.924
   * - ``clk_cfg``
     - input
     - south
     - M5
     - 71.436
   * - ``rst_cfg_n``
     - input
     - south
     - M5
     - 72.204
   * - ``cfg_ack``
     - output
     - south
     - M5
     - 72.972
   * - ``cfg_addr[11:0]``
     - input
     - south
     - M5
     - 73.740 to 82.188 (bit 0 to 11, 0.768 apart)
   * - ``cfg_rdata[31:0]``
     - output
     - south
     - M5
     - 82.956 to 106.764 (bit 0 to 31, 0.768 apart)
   * - ``cfg_req``
     - input
     - south
     - M5
     - 107.532
   * - ``cfg_wdata[31:0]``
     - input
     - south
     - M5
     - 108.300 to 132.108 (bit 0 to 31, 0.768 apart)
   * - ``cfg_write``
     - input
     - south
     - M5
     - 132.876
   * - ``scan_en``
     - input
     - south
     - M5
     - 145.164
   * - ``scan_in[7:0]``
     - input
     - south
     - M5
     - 145.932 to 151.308 (bit 0 to 7, 0.768 apart)
   * - ``scan_out[7:0]``
     - output
     - south
     - M5
     - 152.076 to 157.452 (bit 0 to 7, 0.768 apart)
   * - ``out_data[9:0]``
     - output
     - east
     - M4
     - 115.212 to 122.124 (bit 0 to 9, 0.768 apart)
   * - ``out_eol``
     - output
     - east
     - M4
     - 122.892
   * - ``out_ready``
     - input
     - east
     - M4
     - 123.660
   * - ``out_sof``
     - output
     - east
     - M4
     - 124.428
   * - ``out_valid``
     - output
     - east
     - M4
     - 125.196

.. list-table:: Supply pins, written by ``scripts/pin_map.tcl`` from the final database
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - pitch (um)
     - first to last centre (um)
     - extent
   * - ``VDD``
     - M7
     - 19
     - 0.544
     - 10.800
     - 4.104 to 198.504
     - y 1.071 to 280.809
   * - ``VSS``
     - M7
     - 19
     - 0.544
     - 10.800
     - 3.080 to 197.480
     - y 1.071 to 280.809

.. list-table:: Scan chains, written by ``scripts/pin_map.tcl`` from the chain file and the final database
   :header-rows: 1

   * - chain
     - clock
     - flops
     - scan in
     - scan out
     - scan enable
   * - 0
     - ``clk_pix``
     - 882
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``scan_en``
   * - 1
     - ``clk_pix``
     - 881
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``scan_en``
   * - 2
     - ``clk_pix``
     - 882
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``scan_en``
   * - 3
     - ``clk_pix``
     - 881
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``scan_en``
   * - 4
     - ``clk_pix``
     - 882
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``scan_en``
   * - 5
     - ``clk_pix``
     - 881
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``scan_en``
   * - 6
     - ``clk_pix``
     - 882
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``scan_en``
   * - 7
     - ``clk_cfg``
     - 133
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``scan_en``

