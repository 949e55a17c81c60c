.. Written by scripts/pin_table.py from prach.lef, the abstract of derivative B.
.. Do not edit. Positions are pin centres in um from the lower left corner of the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - First port
     - Last port
     - Pins
     - First position
     - Last position
     - Pitch
     - Layer
   * - north
     - spectrum_west
     - ``spec_tdata[0]``
     - ``spec_tdata[63]``
     - 64
     - 23.004
     - 35.100
     - 0.192
     - M5
   * - north
     - spectrum_handshake
     - ``spec_tvalid``
     - ``spec_tready``
     - 4
     - 103.404
     - 103.980
     - 0.192
     - M5
   * - north
     - spectrum_east
     - ``spec_tdata[64]``
     - ``spec_tdata[127]``
     - 64
     - 172.236
     - 184.332
     - 0.192
     - M5
   * - south
     - ahb_control
     - ``ahb_hsel``
     - ``ahb_hready``
     - 8
     - 15.852
     - 17.196
     - 0.192
     - M5
   * - south
     - ahb_address
     - ``ahb_haddr[0]``
     - ``ahb_haddr[11]``
     - 12
     - 17.580
     - 19.692
     - 0.192
     - M5
   * - south
     - ahb_write_data
     - ``ahb_hwdata[0]``
     - ``ahb_hwdata[31]``
     - 32
     - 20.076
     - 26.028
     - 0.192
     - M5
   * - south
     - ahb_read_data
     - ``ahb_hrdata[0]``
     - ``ahb_hrdata[31]``
     - 32
     - 26.412
     - 32.364
     - 0.192
     - M5
   * - south
     - ahb_response
     - ``ahb_hreadyout``
     - ``ahb_irq``
     - 3
     - 32.748
     - 33.132
     - 0.192
     - M5
   * - south
     - result
     - ``res_tdata[0]``
     - ``res_tready``
     - 66
     - 97.452
     - 109.932
     - 0.192
     - M5
   * - west
     - clocks
     - ``clk``
     - ``hclk``
     - 2
     - 12.060
     - 11.868
     - 0.192
     - M4
   * - west
     - resets
     - ``rst_n``
     - ``hresetn``
     - 2
     - 11.484
     - 11.292
     - 0.192
     - M4
   * - west
     - test
     - ``test_mode``
     - ``scan_en``
     - 2
     - 10.908
     - 10.716
     - 0.192
     - M4
   * - west
     - scan
     - ``scan_in[0]``
     - ``scan_out[15]``
     - 32
     - 10.332
     - 4.380
     - 0.192
     - M4
