.. Written by scripts/pin_table.py from prach.lef, the abstract of the 4:1 block.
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
     - ``spec_tdata[31]``
     - 32
     - 33.900
     - 39.852
     - 0.192
     - M5
   * - north
     - spectrum_west
     - ``spec_tdata[32]``
     - ``spec_tdata[63]``
     - 32
     - 68.556
     - 74.508
     - 0.192
     - M5
   * - north
     - spectrum_handshake
     - ``spec_tvalid``
     - ``spec_tready``
     - 4
     - 146.604
     - 147.180
     - 0.192
     - M5
   * - north
     - spectrum_east
     - ``spec_tdata[64]``
     - ``spec_tdata[95]``
     - 32
     - 219.228
     - 225.180
     - 0.192
     - M5
   * - north
     - spectrum_east
     - ``spec_tdata[96]``
     - ``spec_tdata[127]``
     - 32
     - 253.884
     - 259.836
     - 0.192
     - M5
   * - south
     - ahb_control
     - ``ahb_hsel``
     - ``ahb_hready``
     - 8
     - 34.332
     - 35.676
     - 0.192
     - M5
   * - south
     - ahb_address
     - ``ahb_haddr[0]``
     - ``ahb_haddr[11]``
     - 12
     - 36.060
     - 38.172
     - 0.192
     - M5
   * - south
     - ahb_write_data
     - ``ahb_hwdata[0]``
     - ``ahb_hwdata[31]``
     - 32
     - 38.556
     - 44.508
     - 0.192
     - M5
   * - south
     - ahb_read_data
     - ``ahb_hrdata[0]``
     - ``ahb_hrdata[31]``
     - 32
     - 44.892
     - 50.844
     - 0.192
     - M5
   * - south
     - ahb_response
     - ``ahb_hreadyout``
     - ``ahb_irq``
     - 3
     - 51.228
     - 51.612
     - 0.192
     - M5
   * - south
     - result
     - ``res_tdata[0]``
     - ``res_tready``
     - 66
     - 140.652
     - 153.132
     - 0.192
     - M5
   * - west
     - clocks
     - ``clk``
     - ``hclk``
     - 2
     - 40.572
     - 40.380
     - 0.192
     - M4
   * - west
     - resets
     - ``rst_n``
     - ``hresetn``
     - 2
     - 39.996
     - 39.804
     - 0.192
     - M4
   * - west
     - test
     - ``test_mode``
     - ``scan_en``
     - 2
     - 39.420
     - 39.228
     - 0.192
     - M4
   * - west
     - scan
     - ``scan_in[0]``
     - ``scan_out[15]``
     - 32
     - 38.844
     - 32.892
     - 0.192
     - M4
