=======================================
Run 02: first clock tree, stopped early
=======================================

1. Setup
========

The clock tree was built on the run 01 placement with a hold margin of 10 ps
(15 ps before) and with the scan chains regrouped by clock leaf after the
tree. Hold was diagnosed on the tree before repair, from the snapshot that
the flow writes at that point, while the repair ran.

2. Result
=========

Setup repair ended far from closure, on an SRAM input::

    final |  8 | 1312 | 520 | 0 | 6 | +0.3% | -892.365 | -170668.0 | ... | u_write_buffer.u_high.u_macro/addr_in[5]
    [INFO RSZ-0046] Found 980 endpoints with hold violations.

Hold repair then stood at -57 ps for more than 1,500 buffers, and the run was
stopped.

3. Diagnosis
============

The SRAM clock drivers took their input from the wrong nets. Every core SRAM
hung on the first net of the core tree, and the north write-buffer macro on
the first net of the rx_clk0 tree::

    sram_clock_driver_16 A<-clknet_0_core_clk drv clkbuf_0_core_clk -> u_request_table.u_table.u_macro/clk
    sram_clock_driver_17 A<-clknet_0_rx_clk0  drv clkbuf_0_rx_clk0  -> u_write_buffer.u_high.u_macro/clk

The driver picked the clock buffer whose output arrival, plus 1 ps for each
micron of distance, lay nearest a target 30 ps before the registers' mean.
Every buffer named clkbuf was a candidate, those of the lane trees included.
Why the root buffers won was not traced further. In a later session the same
arrival query returned no path at the SRAM clock pins, which suggests that it
found none on most buffers either. The core SRAMs were clocked about
100 to 160 ps before the registers, and half of the write buffer ran on a lane
clock, which made every write-buffer path a false inter-clock path.

The hold endpoints below 10 ps of slack before repair were sorted by kind.
Both columns come from one session with the same wire model.

==============================  ===============  ==============
Endpoints below 10 ps (below 0)  Before regroup   After regroup
==============================  ===============  ==============
scan input (SI)                 4,205 (621)      455 (44)
chain links on one leaf         5,113 of 12,848  11,686 of 12,848
DFI read-data capture (D)       256 (256)        256 (256)
scan_in port to first flop      10 (10)          8 (5)
==============================  ===============  ==============

A scan flop drives the next SI through a wire alone. On one leaf such a link
keeps 10 to 20 ps of slack at the fast corner, so nearly every miss came from
links between leaves, which the location order made the rule.

4. Fix
======

* The SRAM clock driver now finds the leaf buffers by tracing the core tree
  from the core_clk port, and takes the net one level above the nearest leaf
  buffer.
* The chains keep their flops, ends and falling-edge part, and are regrouped
  by clock leaf after the tree (scan_reorder.tcl).
* Each scan_in port gets a port buffer after stitching, so that the first
  flop's hold can be repaired there.
* The hold margin was lowered from 15 to 10 ps. With 15 ps, a quarter of the
  links on one leaf would take a buffer that sign-off does not need.

5. Not checked
==============

The before-and-after table rests on the platform's clock wire resistance,
because this session did not set the M5 clock wire model. Run 03 gives the
figures with it.
