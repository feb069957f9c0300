First whole sign-off run of the slice
=====================================

Run: ``signoff run signoff/itm_slice.toml -j 4`` on the routed slice of commit 810e429, at
commit b1ba25d's configuration less the entries it led to. It took 40 minutes.

The layout was routed before the descriptor change of d48cf36, so the ``rtl`` check was
expected to find registers that differ. The run was made to see every other check.

Report lines::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  equiv        fail macros: 5 of 1202 macro inputs differ from the synthesised netlist:
                       u_cell_buffer.gen_group[1].gen_quarter[3].u_sram.u_macro/clk, ...
    FAIL  clocks       fail slew/func/TT: 96.562 ps (at most 60), u_queue_table.read_group_desc[7][5]/CLK
    FAIL  electrical   fail slew/func/SS: 5 pins over; worst u_queue_table.gen_entry[42].u_head_gate.u_icg/SE 0.3247 ns
    FAIL  routing      fail rules/Metal_Spacing/M4: 1 at the link SRAM of bank 0
    FAIL  structure    scan_out constant, 37 unread inputs
    ERROR bench        the bench does not build: fakeram7_64x256 has no entry

Causes and fixes:

* The five SRAM clock pins that differ had been hung on register leaves behind clock gates,
  because the clock-tree script took the nearest register leaf of any kind. The SRAMs would
  have stopped whenever that gate closed. The script now takes only leaves that reach
  ``clk`` through buffers (c28deb3).
* The bench runs inside the top's testbench, which also instantiates the distributor's SRAMs,
  so the slice's configuration must name ``fakeram7_64x256`` with the project's model
  (06a45c3). Coverage, mutants, gate simulation, power and drop all stopped on this.
* The unread inputs are the two low address bits and the write-data bits that no register
  holds; they are listed with that reason (b1ba25d). The constant ``scan_out`` and the unread
  ``scan_in`` come from a layout built before the chains were stitched.
* The clock slew at TT and the clock gates' SE slew went back to the clock-tree and scan
  enable repair (dee9e75).

Figures: setup slack +55.4 ps, hold slack +9.5 ps, die 33,829 um2, core 33,331 um2, cell
area 6,280 um2, 29,607 synthesized cells, wire 579,210 um.
