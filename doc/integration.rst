Integration notes
=================

You integrate ``qiu`` as one flat hard block in IHP SG13G2, in either of two
revisions. The ECO revision differs from the base only in the place of
codeword ports 5 and 6 and in its port budgets. Signal pins are on Metal2 on
the north and south edges and on Metal3 on the east and west edges. The
supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the
block's grid.

Pins of the base revision
-------------------------

=====================  =====  ======
Pins                   Edge   Layer
=====================  =====  ======
``clk``                north  Metal2
``rst_n``              north  Metal2
``cw_codeword[55:0]``  east   Metal3
``cw_trigger[6:0]``    east   Metal3
``meas_result[23:0]``  south  Metal2
``meas_valid[23:0]``   south  Metal2
``haddr[31:0]``        west   Metal3
``hburst[2:0]``        west   Metal3
``hclk``               west   Metal3
``hmastlock``          west   Metal3
``hprot[3:0]``         west   Metal3
``hrdata[31:0]``       west   Metal3
``hready``             west   Metal3
``hreadyout``          west   Metal3
``hresetn``            west   Metal3
``hresp``              west   Metal3
``hsel``               west   Metal3
``hsize[2:0]``         west   Metal3
``htrans[1:0]``        west   Metal3
``hwdata[31:0]``       west   Metal3
``hwrite``             west   Metal3
``scan_en``            west   Metal3
``scan_in[7:0]``       west   Metal3
``scan_mode``          west   Metal3
``scan_out[7:0]``      west   Metal3
=====================  =====  ======

Pins of the ECO revision
------------------------

The ECO revision moves ``cw_codeword[47:32]`` and ``cw_trigger[5:4]`` to the
north edge, west of the PLL keep-out. Every other pin stays where the base
revision has it.

======================  =====  ======
Pins                    Edge   Layer
======================  =====  ======
``clk``                 north  Metal2
``cw_codeword[47:32]``  north  Metal2
``cw_trigger[5:4]``     north  Metal2
``rst_n``               north  Metal2
``cw_codeword[55:48]``  east   Metal3
``cw_codeword[31:0]``   east   Metal3
``cw_trigger[6]``       east   Metal3
``cw_trigger[3:0]``     east   Metal3
``meas_result[23:0]``   south  Metal2
``meas_valid[23:0]``    south  Metal2
``haddr[31:0]``         west   Metal3
``hburst[2:0]``         west   Metal3
``hclk``                west   Metal3
``hmastlock``           west   Metal3
``hprot[3:0]``          west   Metal3
``hrdata[31:0]``        west   Metal3
``hready``              west   Metal3
``hreadyout``           west   Metal3
``hresetn``             west   Metal3
``hresp``               west   Metal3
``hsel``                west   Metal3
``hsize[2:0]``          west   Metal3
``htrans[1:0]``         west   Metal3
``hwdata[31:0]``        west   Metal3
``hwrite``              west   Metal3
``scan_en``             west   Metal3
``scan_in[7:0]``        west   Metal3
``scan_mode``           west   Metal3
``scan_out[7:0]``       west   Metal3
======================  =====  ======
