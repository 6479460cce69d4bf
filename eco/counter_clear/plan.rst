Counter clear: change and ECO plan
==================================

Release 1.2 of Vendace-MRL changes one function of release 1.1 by an ECO on
release 1.1's routed database. This file states the change, the gate-level
edit that makes it and the bounds that the ECO's sign-off configuration holds
it to. The figures of the run that made it are in the run records.

1. The change
-------------

In release 1.1 the twelve event counters (0x20 to 0x2B) are read-only and wrap
at 2^32, and a write to one returns ERROR. In release 1.2:

- a ring write of 0 to a counter's address clears that counter and returns
  OK with data 0;
- a write of any other value to a counter returns ERROR and changes nothing;
- reads, wrapping and every other register are unchanged;
- an event in the same cycle as the clearing write is not counted, so the
  register and the response agree at 0;
- the clear is accepted whatever ``CTRL.TIMING_VALID`` holds.

The counters do not saturate: no bench run reaches 2^32 events, so saturation
could not be tested.

2. RTL
------

In ``registers.sv`` the counters fall in the decode's default branch, which
carries the timing registers' range (2 to 63) and ``timing_field`` set. The
counter branch gets its own range (0 to 0), ``timing_field`` cleared and
``writable`` set; an address that is neither a register nor a counter keeps
``writable`` and ``known`` cleared. ``accept_write`` is then 1 for a write of
0 to a counter, whatever ``timing_valid`` holds, and the response takes
``access_data`` (0) with status OK as for any accepted write.

Each counter is cleared in the access cycle (``accessing``) of an accepted
write to its address, ahead of its event and behind the core reset::

   if (!rst_n)                                 counter[i] <= 0;
   else if (accessing && accept_write && hit[i]) counter[i] <= 0;
   else if (events[i])                         counter[i] <= counter[i] + 1;

No register is added.

3. Gate-level edit
------------------

The synthesized netlist keeps the register names, and every register below is
a scan flop with only QN, whose D pin takes the next value.

============================  ==============================================
Where                         Edit
============================  ==============================================
``access_data`` (32 flops)    zero = AND of the 32 QN outputs (AND tree)
``access_address``,           hit = accessing, access_write, zero,
``access_write``,             address bits 7:4 = 0010, bits 3:0 = i
``accessing``
each counter bit (384 flops)  D = D_old AND NOT clear[i]
``ack_rdata`` (32 flops)      D = D_old AND NOT clear_any
``ack_status`` (flop of bit   D = clear_any ? RING_OK : D_old
0; bit 1 is constant 0)
============================  ==============================================

clear_any is the OR of the twelve clear[i], that is hit with bits 3:0 below
12. Since every clear needs ``accessing``, the register enables that
synthesis folded into the D logic (``ack_status`` and ``ack_rdata`` load only
while accessing) still hold. Timing registers, ``CTRL`` and every other
register keep their logic: a counter address enables none of them.

Each of the twelve clears drives 32 register inputs spread over about 50 um,
and clear_any drives 33, so each is buffered (BUFx6f) at the middle of its
registers.

The plan of cells and nets is given below.

=============================================  =====  ====
Part                                           Cells  Nets
=============================================  =====  ====
zero detect (AND4 tree)                        10     10
address and access inverters                   7      7
hit (two AND4, one NAND2)                      3      3
twelve clears (OR5 and buffer each)            24     24
clear_any (AND2, OR2 and buffer)               3      3
data gates (counters, ack_rdata, ack_status)   417    834
``access_*`` outputs that gain a load          0      42
total                                          464    923
=============================================  =====  ====

The data gates' nets are counted twice: each old D net loses its register
pin, and a new net reaches the pin. No start cell moves.

4. Physical rules
-----------------

- The edit runs on release 1.1's final database, the eco variant's
  ``6_final.odb``, not on a rebuild.
- New cells start at the register that they serve, or at the middle of the
  ``access_*`` registers for the decode, and are legalized into free sites
  with every start cell locked. Fill is removed where a new cell lands, and
  the gaps that remain beside it are filled again. The rest of the fill
  keeps its names and places.
- The repairs see every start cell as don't-touch, so none is resized or
  moved. They size and buffer the new cells and nets only.
- The repairs judge both modes at both corners on the start database's
  final extraction, which equals sign-off's but for its date line. The
  result is extracted again, and its slack is read one corner a session.
- Only the changed nets are routed, with the kept wires fixed, and the nets
  whose kept wire blocks a new cell's pin are routed again as well. Nets
  that the router's check still marks are routed once more, and the stage
  stops on any marker that remains.

5. Bounds for the sign-off configuration
----------------------------------------

- ``cells_moved`` = 0.
- ``cells_added`` at most 520: the 464 planned cells, and room for about 55
  repair buffers.
- ``nets_rerouted`` at most 1,500: the 923 planned nets, and room for the
  nets that a kept wire's pin access adds (13 changed nets became 21 routed
  nets, 1.6 times, in the closing ECO of release 1.1).
