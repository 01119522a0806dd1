Top second whole sign-off
=========================

``signoff run signoff/nlpt.toml`` on the top rebuilt after run 07 (commits
4383fca and e99badb): 27 checks pass, and IR drop, faults and record fail,
with the tile's level open. Die 165.078 x 657.450 um.

Changes from run 07, each against one of its failing items:

* drc, M6.W.2: the M5 to M8 via stacks are limited to four rows of cuts, so
  their M6 pads are 0.29 um wide, under the deck's 0.64 um (they were
  1.57 um). 642 markers to none.
* ir: M8 straps of both nets between the bump rows' groups, and 0.5 um M5
  straps over the register files, whose VSS had no M8 crossing them. VSS
  drop 91.2% to 5.2%, VDD 35.9% to 4.5%.
* electrical, port_buffers: a buffer at each port that meets logic (215).
* structure, drivers: the scan outputs' leftover tie buffers removed at the
  stitch.
* structure, unread_input: the APB address and data bits that nothing reads
  listed with their reason.
* equiv and rtl, macros: scan held with the tiles' ``scan_in`` at 0; both
  checks then prove all items.
* crossings: no reset crossing entry in shift mode, which is not searched.

Lines from the report:

.. code-block:: text

   setup   +64.6 ps at SS, hold +8.4 ps at FF, TNS 0
   ir      drop/VDD 4.47 % (at most 2), 31.3 mV at u_delay_line.g_memory[7].u_sram.u_macro
   ir      drop/VSS 5.2267 % (at most 2), 36.6 mV at u_delay_line.g_memory[4].u_sram.u_macro
   power   total 265.7 mW on the run test=workload, mode func, corner TT
   faults  clock_latency_past_the_tree: the command fails without the fault
   levels  nlpt_tile build/signoff/nlpt_tile/report.json says OPEN

==============================  ============  ============
figure                          run 07        run 09
==============================  ============  ============
setup WNS SS                    met           +64.6 ps
hold WNS FF                     met           +8.4 ps
IR drop VDD                     35.9%         4.47%
IR drop VSS                     91.2%         5.23%
DRC markers in new rules        642           0
checks passed                   20            27
==============================  ============  ============

The IR drop is still over the top's share of 2.0%. The macro draws 266 mW
on 0.109 mm2, about 2.4 W/mm2 (the tiles 176 mW of it), against the 1.1 to
1.5 W/mm2 for which the bump map was sized, and each net's bumps stand
100 um apart. Wider M8 and M9 straps are capped by the 2 um maximum width;
1 um straps spaced at the wide-metal rule gained only a factor of 1.46 in a
trial. This is the second attempt at the drop; it stays open in
``signoff/pending`` with its figure.

The faults item failed because the own clock latency check read the
parasitics of the previous layout; with this run's views it passes (clk
port registers 513 to 558 ps at SS, at most 26.1 ps from the mean).

The first global route of this layout overflowed 970 tracks on 582 gcell
edges, and none after one more round; the tightest area is near (76, 341)
at 116%.

.. image:: images/nlpt_routed.png
