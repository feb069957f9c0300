Top-level bus plan
==================

The top of Vervain-ITM holds little logic of its own. Most of its area carries buses between the die's pins
and the five partitions, and between the slices and the distributor. This document lists every signal that
crosses the top, grouped into buses: its width counted from the RTL, its two ends, its route, its layers, the
registers that the top places on it, the repeaters that the layout adds, and its feedthrough ports. The top's
floorplan, pin placement and routing follow it, and it goes with the partition views at hand-off.

Floorplan and layers
--------------------

The die is laid out west to east along the data flow. A 6 um strip on the west edge holds the line-side port
buffers. The four slices follow, stacked with slice 0 at the north, then a 12 um channel, the distributor at
full height, and a 72 um east region that holds only the plane-side buffers. The keep-out for the fabric
SerDes PLL takes the middle fifth of the east edge, a tenth of the die width deep, and splits the plane pins:
planes 0 to 3 are above it and planes 4 to 7 below. The top's own logic (AXI slave, register hub, reset
synchronizers) sits in the 20 um north strip above the channel. The register bus, the reset stations, the
clock trunk and the scan chains run down the channel, because every partition has its control pins facing it
(the slices on their east edge, the distributor on its west edge between slices 1 and 2).

Partition pins are on M4 and M6. The top routes signals on M1 to M7 in its strips, its channel and the east
region, and it has only M7 over a partition. No bus is planned to cross a partition, so M7 there is only
for the router's detours. M8 and M9 carry power only. The top's own pins are on M4 and M6 on the west and
east edges, and on M3 on the north and south edges, which carry no strap of the top.

Stations, repeaters and feedthroughs
------------------------------------

A station is a register that the top places on a bus. The line, cell, frame and plane buses have none,
because every partition port is a register through at most a buffer and the top adds only buffers to them.
This is what the fixed latencies of the specification assume. The register bus has one request station and
one acknowledgement station per partition. Each partition's reset passes three reset stations, so that all
five partitions leave reset on the same edge. The register hub's own core reset passes three stations as
well, but it stays inside the north strip and is not a bus of this table.

A request is 46 bits wide: the ``reg_req`` pulse and 45 bits of write flag, address and write data, which
is the data width of a request station. An acknowledgement is the ``reg_ack`` pulse and 32 bits of read data.

The repeater column counts the buffers and inverters that the layout inserts on a bus. It reads "from
layout" until the top has a routed database, and then carries the count read from it. No partition has a
feedthrough port and none is planned, so every bus ends on a partition's own port or in the top's own logic.

Reading the table
-----------------

The Signals column names each end of a bus, its edge and its ports, in the form ``owner edge: port, port``
with the ends separated by semicolons. The owner is ``pins`` for the top's own pins or a partition
instance. Partition ports are named whole, and top ports may be given with a bit range where several buses
share one port (``scan_in``, ``scan_out``). The ends of a bus list their ports in the same bit order. A
bus with one end listed, such as the register bus, ends at the other side in the top's own logic. The
Layers column gives the top pin layers, the partition pin layers and the wire layers, in that order.

The scan chains of a partition are numbered from ``scan_in[10s]`` for slice s, from ``scan_in[40]`` for
the distributor, and ``scan_in[47]`` and ``scan_in[48]`` are the top's chains on ``clk`` and ``axi_clk``.
``scan_out`` follows the same map.

Line side
---------

Each line enters on the west edge in slice order, north to south, and goes straight to its slice.

.. list-table:: Line side
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Route
     - Layers
     - Stations
     - Repeaters
     - Feedthrough
     - Signals
   * - line0
     - 259
     - West pins
     - ``u_slice0``
     - West strip, straight to the slice's west edge
     - top pins M4, M6; partition pins M4, M6; wires M1-M7
     - 0
     - 287
     - none
     - pins west: line0_valid, line0_first, line0_data, line0_ready; u_slice0 west: in_valid, in_first, in_data, in_ready
   * - line1
     - 259
     - West pins
     - ``u_slice1``
     - West strip, straight to the slice's west edge
     - top pins M4, M6; partition pins M4, M6; wires M1-M7
     - 0
     - 285
     - none
     - pins west: line1_valid, line1_first, line1_data, line1_ready; u_slice1 west: in_valid, in_first, in_data, in_ready
   * - line2
     - 259
     - West pins
     - ``u_slice2``
     - West strip, straight to the slice's west edge
     - top pins M4, M6; partition pins M4, M6; wires M1-M7
     - 0
     - 287
     - none
     - pins west: line2_valid, line2_first, line2_data, line2_ready; u_slice2 west: in_valid, in_first, in_data, in_ready
   * - line3
     - 259
     - West pins
     - ``u_slice3``
     - West strip, straight to the slice's west edge
     - top pins M4, M6; partition pins M4, M6; wires M1-M7
     - 0
     - 287
     - none
     - pins west: line3_valid, line3_first, line3_data, line3_ready; u_slice3 west: in_valid, in_first, in_data, in_ready


Slices and distributor
----------------------

Each slice's east pins face the distributor's west pins across the channel, at the same heights.

.. list-table:: Slices and distributor
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Route
     - Layers
     - Stations
     - Repeaters
     - Feedthrough
     - Signals
   * - slice0 cells
     - 259
     - ``u_slice0``
     - ``u_distributor``
     - Across the channel between facing pins
     - partition pins M4, M6; wires M1-M7
     - 0
     - 63
     - none
     - u_slice0 east: cell_valid, cell_first, cell_pad, cell_data; u_distributor west: slice0_valid, slice0_first, slice0_pad, slice0_data
   * - slice0 frame
     - 130
     - ``u_distributor``
     - ``u_slice0``
     - Across the channel between facing pins
     - partition pins M4, M6; wires M1-M7
     - 0
     - 25
     - none
     - u_distributor west: slice0_frame_start, slice0_frame_go, slice0_backlog; u_slice0 east: frame_start, frame_go, backlog
   * - slice1 cells
     - 259
     - ``u_slice1``
     - ``u_distributor``
     - Across the channel between facing pins
     - partition pins M4, M6; wires M1-M7
     - 0
     - 245
     - none
     - u_slice1 east: cell_valid, cell_first, cell_pad, cell_data; u_distributor west: slice1_valid, slice1_first, slice1_pad, slice1_data
   * - slice1 frame
     - 130
     - ``u_distributor``
     - ``u_slice1``
     - Across the channel between facing pins
     - partition pins M4, M6; wires M1-M7
     - 0
     - 22
     - none
     - u_distributor west: slice1_frame_start, slice1_frame_go, slice1_backlog; u_slice1 east: frame_start, frame_go, backlog
   * - slice2 cells
     - 259
     - ``u_slice2``
     - ``u_distributor``
     - Across the channel between facing pins
     - partition pins M4, M6; wires M1-M7
     - 0
     - 43
     - none
     - u_slice2 east: cell_valid, cell_first, cell_pad, cell_data; u_distributor west: slice2_valid, slice2_first, slice2_pad, slice2_data
   * - slice2 frame
     - 130
     - ``u_distributor``
     - ``u_slice2``
     - Across the channel between facing pins
     - partition pins M4, M6; wires M1-M7
     - 0
     - 17
     - none
     - u_distributor west: slice2_frame_start, slice2_frame_go, slice2_backlog; u_slice2 east: frame_start, frame_go, backlog
   * - slice3 cells
     - 259
     - ``u_slice3``
     - ``u_distributor``
     - Across the channel between facing pins
     - partition pins M4, M6; wires M1-M7
     - 0
     - 77
     - none
     - u_slice3 east: cell_valid, cell_first, cell_pad, cell_data; u_distributor west: slice3_valid, slice3_first, slice3_pad, slice3_data
   * - slice3 frame
     - 130
     - ``u_distributor``
     - ``u_slice3``
     - Across the channel between facing pins
     - partition pins M4, M6; wires M1-M7
     - 0
     - 20
     - none
     - u_distributor west: slice3_frame_start, slice3_frame_go, slice3_backlog; u_slice3 east: frame_start, frame_go, backlog


Plane side
----------

Each plane's link and status leave the distributor beside its FIFO and cross the east region to the east
edge, in plane order. Planes 0 to 3 pass above the keep-out and planes 4 to 7 below it.

.. list-table:: Plane side
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Route
     - Layers
     - Stations
     - Repeaters
     - Feedthrough
     - Signals
   * - plane0 link
     - 130
     - ``u_distributor``
     - East pins
     - East region, above the keep-out
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 268
     - none
     - u_distributor east: plane0_valid, plane0_first, plane0_data; pins east: plane0_valid, plane0_first, plane0_data
   * - plane0 status
     - 32
     - East pins
     - ``u_distributor``
     - East region, above the keep-out, beside its link
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 64
     - none
     - pins east: plane0_status; u_distributor east: plane0_status
   * - plane1 link
     - 130
     - ``u_distributor``
     - East pins
     - East region, above the keep-out
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 387
     - none
     - u_distributor east: plane1_valid, plane1_first, plane1_data; pins east: plane1_valid, plane1_first, plane1_data
   * - plane1 status
     - 32
     - East pins
     - ``u_distributor``
     - East region, above the keep-out, beside its link
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 76
     - none
     - pins east: plane1_status; u_distributor east: plane1_status
   * - plane2 link
     - 130
     - ``u_distributor``
     - East pins
     - East region, above the keep-out
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 409
     - none
     - u_distributor east: plane2_valid, plane2_first, plane2_data; pins east: plane2_valid, plane2_first, plane2_data
   * - plane2 status
     - 32
     - East pins
     - ``u_distributor``
     - East region, above the keep-out, beside its link
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 64
     - none
     - pins east: plane2_status; u_distributor east: plane2_status
   * - plane3 link
     - 130
     - ``u_distributor``
     - East pins
     - East region, above the keep-out
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 327
     - none
     - u_distributor east: plane3_valid, plane3_first, plane3_data; pins east: plane3_valid, plane3_first, plane3_data
   * - plane3 status
     - 32
     - East pins
     - ``u_distributor``
     - East region, above the keep-out, beside its link
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 86
     - none
     - pins east: plane3_status; u_distributor east: plane3_status
   * - plane4 link
     - 130
     - ``u_distributor``
     - East pins
     - East region, below the keep-out
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 288
     - none
     - u_distributor east: plane4_valid, plane4_first, plane4_data; pins east: plane4_valid, plane4_first, plane4_data
   * - plane4 status
     - 32
     - East pins
     - ``u_distributor``
     - East region, below the keep-out, beside its link
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 72
     - none
     - pins east: plane4_status; u_distributor east: plane4_status
   * - plane5 link
     - 130
     - ``u_distributor``
     - East pins
     - East region, below the keep-out
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 260
     - none
     - u_distributor east: plane5_valid, plane5_first, plane5_data; pins east: plane5_valid, plane5_first, plane5_data
   * - plane5 status
     - 32
     - East pins
     - ``u_distributor``
     - East region, below the keep-out, beside its link
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 76
     - none
     - pins east: plane5_status; u_distributor east: plane5_status
   * - plane6 link
     - 130
     - ``u_distributor``
     - East pins
     - East region, below the keep-out
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 260
     - none
     - u_distributor east: plane6_valid, plane6_first, plane6_data; pins east: plane6_valid, plane6_first, plane6_data
   * - plane6 status
     - 32
     - East pins
     - ``u_distributor``
     - East region, below the keep-out, beside its link
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 76
     - none
     - pins east: plane6_status; u_distributor east: plane6_status
   * - plane7 link
     - 130
     - ``u_distributor``
     - East pins
     - East region, below the keep-out
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 264
     - none
     - u_distributor east: plane7_valid, plane7_first, plane7_data; pins east: plane7_valid, plane7_first, plane7_data
   * - plane7 status
     - 32
     - East pins
     - ``u_distributor``
     - East region, below the keep-out, beside its link
     - top pins M4, M6; partition pins M6; wires M1-M7
     - 0
     - 65
     - none
     - pins east: plane7_status; u_distributor east: plane7_status


Register bus
------------

The register hub in the north strip reaches each partition through its own request and acknowledgement
stations in the channel.

.. list-table:: Register bus
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Route
     - Layers
     - Stations
     - Repeaters
     - Feedthrough
     - Signals
   * - slice0 request
     - 46
     - Register hub (north strip)
     - ``u_slice0``
     - Down the channel to the slice's east edge
     - partition pins M4, M6; wires M1-M7
     - 1 request station
     - 102
     - none
     - u_slice0 east: reg_req, reg_write, reg_addr, reg_wdata
   * - slice0 acknowledge
     - 33
     - ``u_slice0``
     - Register hub (north strip)
     - Up the channel from the slice's east edge
     - partition pins M4, M6; wires M1-M7
     - 1 acknowledge station
     - 46
     - none
     - u_slice0 east: reg_ack, reg_rdata
   * - slice1 request
     - 46
     - Register hub (north strip)
     - ``u_slice1``
     - Down the channel to the slice's east edge
     - partition pins M4, M6; wires M1-M7
     - 1 request station
     - 55
     - none
     - u_slice1 east: reg_req, reg_write, reg_addr, reg_wdata
   * - slice1 acknowledge
     - 33
     - ``u_slice1``
     - Register hub (north strip)
     - Up the channel from the slice's east edge
     - partition pins M4, M6; wires M1-M7
     - 1 acknowledge station
     - 0
     - none
     - u_slice1 east: reg_ack, reg_rdata
   * - slice2 request
     - 46
     - Register hub (north strip)
     - ``u_slice2``
     - Down the channel to the slice's east edge
     - partition pins M4, M6; wires M1-M7
     - 1 request station
     - 58
     - none
     - u_slice2 east: reg_req, reg_write, reg_addr, reg_wdata
   * - slice2 acknowledge
     - 33
     - ``u_slice2``
     - Register hub (north strip)
     - Up the channel from the slice's east edge
     - partition pins M4, M6; wires M1-M7
     - 1 acknowledge station
     - 6
     - none
     - u_slice2 east: reg_ack, reg_rdata
   * - slice3 request
     - 46
     - Register hub (north strip)
     - ``u_slice3``
     - Down the channel to the slice's east edge
     - partition pins M4, M6; wires M1-M7
     - 1 request station
     - 117
     - none
     - u_slice3 east: reg_req, reg_write, reg_addr, reg_wdata
   * - slice3 acknowledge
     - 33
     - ``u_slice3``
     - Register hub (north strip)
     - Up the channel from the slice's east edge
     - partition pins M4, M6; wires M1-M7
     - 1 acknowledge station
     - 102
     - none
     - u_slice3 east: reg_ack, reg_rdata
   * - distributor request
     - 46
     - Register hub (north strip)
     - ``u_distributor``
     - Down the channel to the distributor's west edge
     - partition pins M4, M6; wires M1-M7
     - 1 request station
     - 55
     - none
     - u_distributor west: reg_req, reg_write, reg_addr, reg_wdata
   * - distributor acknowledge
     - 33
     - ``u_distributor``
     - Register hub (north strip)
     - Up the channel from the distributor's west edge
     - partition pins M4, M6; wires M1-M7
     - 1 acknowledge station
     - 0
     - none
     - u_distributor west: reg_ack, reg_rdata


Resets
------

Both raw resets are synchronized in the north strip. The synchronized core reset then reaches each partition
through its own chain of reset stations.

.. list-table:: Resets
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Route
     - Layers
     - Stations
     - Repeaters
     - Feedthrough
     - Signals
   * - slice0 reset
     - 1
     - Core reset synchronizer (north strip)
     - ``u_slice0``
     - Down the channel
     - partition pins M4, M6; wires M1-M7
     - 3 reset stations
     - 5
     - none
     - u_slice0 east: rst_n
   * - slice1 reset
     - 1
     - Core reset synchronizer (north strip)
     - ``u_slice1``
     - Down the channel
     - partition pins M4, M6; wires M1-M7
     - 3 reset stations
     - 2
     - none
     - u_slice1 east: rst_n
   * - slice2 reset
     - 1
     - Core reset synchronizer (north strip)
     - ``u_slice2``
     - Down the channel
     - partition pins M4, M6; wires M1-M7
     - 3 reset stations
     - 2
     - none
     - u_slice2 east: rst_n
   * - slice3 reset
     - 1
     - Core reset synchronizer (north strip)
     - ``u_slice3``
     - Down the channel
     - partition pins M4, M6; wires M1-M7
     - 3 reset stations
     - 4
     - none
     - u_slice3 east: rst_n
   * - distributor reset
     - 1
     - Core reset synchronizer (north strip)
     - ``u_distributor``
     - Down the channel
     - partition pins M4, M6; wires M1-M7
     - 3 reset stations
     - 2
     - none
     - u_distributor west: rst_n
   * - core reset
     - 1
     - South pin
     - Core reset synchronizer (north strip)
     - Up the channel
     - top pins M3; wires M1-M7
     - 0
     - 3
     - none
     - pins south: rst_n
   * - AXI reset
     - 1
     - North pin
     - AXI reset synchronizer (north strip)
     - North strip
     - top pins M3; wires M1-M7
     - 0
     - 1
     - none
     - pins north: axi_rst_n


Clocks, test control and scan
-----------------------------

.. list-table:: Clocks, test control and scan
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Route
     - Layers
     - Stations
     - Repeaters
     - Feedthrough
     - Signals
   * - clk
     - 1
     - South pin
     - Every partition and the top's own flops
     - Clock trunk up the channel
     - top pins M3; partition pins M4, M6; wires M1-M7
     - 0
     - 64
     - none
     - pins south: clk; u_slice0 east: clk; u_slice1 east: clk; u_slice2 east: clk; u_slice3 east: clk; u_distributor west: clk
   * - axi_clk
     - 1
     - North pin
     - AXI slave, register hub and top registers (north strip)
     - North strip
     - top pins M3; wires M1-M7
     - 0
     - 28
     - none
     - pins north: axi_clk
   * - test control
     - 2
     - South pins
     - Every partition and the top's own flops
     - Up the channel
     - top pins M3; partition pins M4, M6; wires M1-M7
     - 0
     - 101
     - none
     - pins south: scan_en, test_mode; u_slice0 east: scan_en, test_mode; u_slice1 east: scan_en, test_mode; u_slice2 east: scan_en, test_mode; u_slice3 east: scan_en, test_mode; u_distributor west: scan_en, test_mode
   * - slice0 scan
     - 20
     - South pins
     - ``u_slice0`` and back
     - Up the channel to the slice's east edge
     - top pins M3; partition pins M4, M6; wires M1-M7
     - 0
     - 176
     - none
     - pins south: scan_in[9:0], scan_out[9:0]; u_slice0 east: scan_in, scan_out
   * - slice1 scan
     - 20
     - South pins
     - ``u_slice1`` and back
     - Up the channel to the slice's east edge
     - top pins M3; partition pins M4, M6; wires M1-M7
     - 0
     - 147
     - none
     - pins south: scan_in[19:10], scan_out[19:10]; u_slice1 east: scan_in, scan_out
   * - slice2 scan
     - 20
     - South pins
     - ``u_slice2`` and back
     - Up the channel to the slice's east edge
     - top pins M3; partition pins M4, M6; wires M1-M7
     - 0
     - 85
     - none
     - pins south: scan_in[29:20], scan_out[29:20]; u_slice2 east: scan_in, scan_out
   * - slice3 scan
     - 20
     - South pins
     - ``u_slice3`` and back
     - Up the channel to the slice's east edge
     - top pins M3; partition pins M4, M6; wires M1-M7
     - 0
     - 38
     - none
     - pins south: scan_in[39:30], scan_out[39:30]; u_slice3 east: scan_in, scan_out
   * - distributor scan
     - 14
     - South pins
     - ``u_distributor`` and back
     - Up the channel to the distributor's west edge
     - top pins M3; partition pins M4, M6; wires M1-M7
     - 0
     - 80
     - none
     - pins south: scan_in[46:40], scan_out[46:40]; u_distributor west: scan_in, scan_out
   * - top clk scan
     - 2
     - South pins
     - The top's flops on ``clk`` and back
     - Up the channel to the north strip
     - top pins M3; wires M1-M7
     - 0
     - 19
     - none
     - pins south: scan_in[47], scan_out[47]
   * - top axi_clk scan
     - 2
     - South pins
     - The top's flops on ``axi_clk`` and back
     - Up the channel to the north strip
     - top pins M3; wires M1-M7
     - 0
     - 41
     - none
     - pins south: scan_in[48], scan_out[48]


AXI4-Lite
---------

.. list-table:: AXI4-Lite
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Route
     - Layers
     - Stations
     - Repeaters
     - Feedthrough
     - Signals
   * - AXI4-Lite
     - 120
     - North pins
     - AXI slave (north strip)
     - North strip
     - top pins M3; wires M1-M7
     - 0
     - 416
     - none
     - pins north: s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_awprot, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_arprot, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp


Buses between levels
--------------------

The cell, backlog and status buses converge on the distributor and the east edge, and set the track demand
of the channel and the east region.

.. list-table:: Buses between levels
   :header-rows: 1

   * - Buses
     - Count
     - Bits each
     - Bits
   * - slice<s> cells, slice<s> frame
     - 4
     - 389
     - 1,556
   * - plane<p> link, plane<p> status
     - 8
     - 162
     - 1,296
   * - Total
     -
     -
     - 2,852

Checks
------

``make bus-table-check`` reads ``rtl/top/vervain_itm.sv``, the package and the port lists of the partitions
and of the station modules. It fails when a bus of the table is missing from the RTL, has another width,
has ends that the RTL does not connect, or has another number of stations, and when a top port bit or a
partition port is in no bus. It also counts the buses between levels again from the RTL.

``make bus-table-layout LEVEL=vervain_itm`` reads the partitions' own DEFs and the top's DEF
(``final.def``, else ``place.def``). It checks the edge and layer of every partition pin and top pin in the
table, that no partition has a signal pin outside its RTL ports, that the plane pins are on the stated side
of the keep-out, and that every bus is connected end to end through repeaters only. With a routed DEF it
also checks the wire layers of every bus, that no bus wire runs over a partition on a layer below M7, and
the repeater counts. A part whose DEF does not exist is reported as not run. It then fails only when
``BUS_TABLE_REQUIRE=1`` is given.

Both checks pass on the routed top of c5bf29b with its partitions (``make bus-table-layout
BUS_TABLE_REQUIRE=1``): every partition pin and top pin is on its edge and layer, every bus is connected
end to end through repeaters only, its wires are on the table's layers, and the repeater column holds the
counts that ``make bus-table-repeaters`` read from that routed DEF.
