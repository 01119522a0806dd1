Top first whole sign-off
========================

``signoff run signoff/nlpt.toml`` on the routed top of run 06 (commit
9765eb5): verdict SIGNOFF FAIL. Timing, clocks, placement, routing, LVS,
power, the bench, coverage, mutants and gate-level simulation passed. The
run took about an hour, most of it DRC (225 of 1,122 windows) and IR.

Failing items, from the report:

.. code-block:: text

   design      macros: 1 macros of the RTL are missing from "macros": nlpt_tile
   equiv       macros: 16 of 12528 macro inputs differ: g_lane[9].u_tile/scan_in ...
   rtl         registers: 278 of 5276 next states undecided: u_input_stage.coarse_power[100] ...
   structure   unread_input: apb_paddr[0], apb_paddr[1], apb_pwdata[13] ... (24)
   structure   drivers: scan_out[0] ... scan_out[8]
   crossings   other/rst_n: rst_n, presetn match no crossing that an earlier entry has not taken
   ir          drop/VDD 35.852 % (at most 2), 251 mV at u_delay_line.g_memory[5].u_sram.u_macro
   ir          drop/VSS 91.16 % (at most 2), 638 mV at u_delay_line.g_memory[6].u_sram.u_macro
   drc         rule/M6.W.2: 642 markers, max vertical width of M6 640 nm
   electrical  port_buffers: 24 ports meet logic with no buffer: apb_paddr[10] ...
   faults      clock_latency_past_the_tree, flat_timing_heavy_tile_wires: the command
               fails without the fault
   levels      nlpt_tile build/signoff/nlpt_tile/report.json says OPEN
   record      runs/signoff.csv has no row for nlpt

==========================  ==========
figure                      value
==========================  ==========
setup WNS SS                passed (slack check)
IR drop VDD / VSS           35.9% / 91.2% (limit 2.0%)
DRC (new rules)             642 markers, M6.W.2
==========================  ==========

Diagnosis by item:

* design: the design description did not list the tile among its macros;
  fixed in commit 6fbeb98.
* equiv and rtl, macros: the tiles' ``scan_in`` pins carry the stitched
  chains in the layout and a constant in the RTL. The scan insertion
  entries must name them.
* ir: the worst points lie on the register files, whose supply pins are on
  M4. The drop says that their current reaches the mesh through too few
  vias. The grid over the register files must be reworked.
* drc: the M6 landing of the stacked vias is drawn wider than the rule's
  640 nm.
* structure, electrical, crossings: configuration entries with their reasons
  (unread address and data bits, scan outputs, port buffers on the APB
  inputs, the reset crossing in shift mode).
* faults: the own checks' clean runs need the signoff outputs of the same
  round; they pass once the top's views are copied.
