thornback-nlpt design review
============================

The plan was reviewed before design work, in three independent passes given
only the requirements and the plan: ordinary operation; limits, errors and
mode changes; and the budgets. Each finding below has a failing case worked
through the plan as it stood, the change made to the plan, and the test or
run that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ring sums kept as running sums over an unreset history: from an
       all-ones start the sum keeps an offset of 1,038 for ever, a reset of
       either part leaves a permanent offset, and the far-behind sum loses
       the group that has already left the 61 entries.
     - high
     - The history is cleared by reset, an invalid group enters as zero, and
       each ring sum is a direct sum of 15 entries.
     - Bench workload and reset runs, which compare every output with the
       model; gate-level runs from random and all-ones starts; the
       four-state reset simulation.
   * - R2
     - With one chain register per tile the chain-end value mixes groups
       g to g+15, so a one-cycle valid gap, or pipeline and SRAM contents
       from before a reset, reach the 24-bit accumulators.
     - high
     - Each tile carries its group's valid to the gradient stage and adds
       zero for an invalid group; tile 0's chain input is zero; the chain
       registers and the accumulators are cleared by reset.
     - Bench run with valid gaps of 1 to 20 cycles while adapting; reset
       runs in mid-traffic; gate-level runs from random starts.
   * - R3
     - With the request toggle reset by ``presetn`` and the acknowledge by
       ``rst_n``, ``rst_n`` alone after an odd number of writes replays the
       last write, ``presetn`` alone invents a write, and a read during
       ``rst_n`` completes with stale data.
     - high
     - Either reset clears both halves of the handshake, each synchronized
       into the other domain; accesses that need the compute domain during
       its reset end with ``apb_pslverr``; after either reset the APB side
       transfers CONTROL again.
     - Bench runs of each reset alone after one and after two writes, a
       read during ``rst_n``, resets in each cycle of a transfer, at the
       minimum length.
   * - R4
     - Four abutted instances put the stack's ends 3.24 mm apart; one chip
       register between ``south_pwr_out`` and ``north_pwr_in`` leaves about
       660 ps, enough for 1.8 to 2.3 mm of wire.
     - high
     - The chip forms both ends' neighbor powers from its own input bus,
       about 40 cycles ahead (integration notes, Ring closure).
     - Integration notes state the power function and the arrival edge
       T0+4; every bench run drives the neighbor inputs that way.
   * - R5
     - Four long products, nine short products and the rounding in one
       stage need about 1,120 ps at SS against 922 ps.
     - high
     - The top forms the long-window term once per group in spare cycles
       38 and 39; the tile keeps its products in carry-save form and adds
       and rounds in a stage of its own. The loop becomes 29 cycles for
       the short taps and 31 for the long taps, of 36.
     - Placed slow-corner timing of the tile within 5% of the period; the
       ``tap_loop_cycles`` figure of the workload run.
   * - R6
     - A tree that meets only 450 to 590 ps and 100 ps of skew can leave
       north port registers 84 ps from the mean, against signoff's 5% of
       the period (47.6 ps).
     - medium
     - Design target of 30 ps from the port-register mean at SS and FF.
     - The project's latency script, per register and corner, and
       signoff's clocks check at the top.
   * - R7
     - A ``pclk`` tree serving only the southwest corner reaches the APB
       port registers at about 100 ps, outside 450 to 590 ps.
     - medium
     - ``pclk`` is delayed into the window.
     - The latency script, APB port registers included.
   * - R8
     - Tile 0's clock pin is about 960 um of wire from the clock pin; with
       150 to 200 ps inside the tile its flops land 100 to 160 ps after
       the row's top port registers, needing thousands of hold buffers.
     - medium
     - Spine over the column's center line with a tap in each channel, tile
       clock pin mid-width on the north edge, tile insertion about 130 ps,
       the remainder as hold margin in the tile's constraints.
     - Flat timing across the levels; the latency script over tile flops.
   * - R9
     - At an estimated 1.1 to 1.5 W/mm2, point sources at the bumps drop
       1.9 to 2.6% in the top against a share of 1.5%, while a tile needs
       about 0.2%.
     - medium
     - Shares of 0.5% in the tile and 2.0% in the top, a stated bump map,
       each bump given as source points across its pad.
     - signoff's ir check at both levels.
   * - R10
     - ``pclk`` drifts 240 ps against ``clk`` each cycle, so a configuration
       write or readback lands one clk edge earlier or later from one access
       to the next, and a bench that checks every bit cannot know which.
     - medium
     - The interface defines the apply and capture edge exactly for
       zero-delay simulation and as a one-cycle window in silicon; the
       model follows it.
     - Bench runs that change freeze, step and leak in mid-traffic and
       read taps while they adapt, compared bit for bit.
   * - R11
     - The top's mesh had three 1.6 um straps of each net under each bump
       row or column and little between, 9.6% of each layer per net. The
       eight register files draw 7.6 mW each from 234 um2 (32 W/mm2), and
       the tiles 2.5 to 2.9 W/mm2, so the routed top dropped 4.5% on VDD
       and 5.2% on VSS against its 2.0%; with M8 and M9 made ideal the
       worst drop fell by 19 and 26 mV. VSS bumps landing on M8 also left
       VSS to spread north and south through the other layer.
     - high
     - M8 and M9 filled with 2 um straps, 32% of each layer per net; M8 on
       the tile pitch so that every channel lies between a VDD and a VSS
       strap; both nets' bumps on M9, with three straps of each net under
       every pad; four M5 straps of each net over each register file.
     - The top's IR check with the bumps' points generated from the routed
       straps (run 10).

R11 was found in the top's sign-off after layout; the change to the grid
that it led to is in *thornback-nlpt specification*, Power grid.

TAP write (release 1.2)
-----------------------

The TAP write of release 1.2 changes the APB register file, the configuration
handshake and the LMS, so its specification, RTL and constraints had a review
of the same kind: every handshake state with a TAP write in it, each reset at
each point of the write, frozen and running, back-to-back and mixed accesses,
the held words' crossing and its bounds, and four-state power-up. The review
compared the RTL with the model over random traffic, TAP writes and resets
(about 17,000 writes and 22,000 resets, no mismatch), and found no fault in
the RTL or the constraints. It found three faults in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The specification's tap update applied at every edge out of reset
       with freeze 0, so a TAP write of 0x001000 to TAP 3 while the LMS runs
       would give ``acc_3`` its usual update at c3, where the interface and
       the RTL load the written value.
     - low
     - The specification's tap update names the TAP write, which replaces
       that edge's update of ``acc_k`` alone.
     - Bench run ``tap_write`` (writes while the LMS runs), compared with
       the model.
   * - T2
     - ``presetn`` in the middle of a TAP write: the interface said the
       value loads if c3 comes before the reset reaches the compute side,
       without the case where the clk half is cleared at c3 itself, in
       which nothing loads.
     - low
     - The interface gives the edge: ``acc_k`` loads if and only if
       ``presetn`` is high at clk edge c1 (zero-delay), and software writes
       again a TAP whose write got no answer.
     - Bench run ``tap_write``, ``presetn`` in every clk cycle of a write
       with the access dropped, both outcomes seen.
   * - T3
     - The host freezes the LMS, writes a TAP, and ``presetn`` arrives
       before the answer with the access kept: the refresh after the reset
       copies CONTROL's reset value (freeze 0), so the write is taken again
       with the LMS running.
     - low
     - The interface says so under Requests that meet, and that a warm start
       relying on freeze writes CONTROL again first.
     - Bench run ``tap_write``, ``presetn`` with the access kept, which
       expects the redone write.

Spare cells (release 1.3)
-------------------------

The spare plan of release 1.3 (*thornback-nlpt specification*, Spare cells)
had a review of the same kind, in one pass given only the requirements and
the plan: the counts and shares recomputed from the floorplan, the spare
flops' clocking, reset and scan, the tie cells, and late changes worked
through the mix. It found eleven faults in the plan as first written, and
agreed that the top cannot meet the 2% share with the 30 um reach.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan said a change could be made on the upper metals alone. A
       spare XOR2 put into a tile net has its pins on M1 and its inputs on
       the group's tie net on M1 and M2, and the tile routes only M1 to M5.
     - high
     - The plan says a change keeps the base layers and may use every metal
       and via layer.
     - Wording; the next ECO's sign-off configuration, whose frozen table
       keeps the base layers.
   * - S2
     - RVT spares "swapped to LVT in place": the flavour is set by implant
       layers, so a swap changes the base layers, and an RVT SDFHx1 is
       about 24 ps slower clock-to-output at SS than the LVT one.
     - high
     - Every spare cell is LVT (about 27 nW of leakage a group at TT).
     - ``flow/*/settings.tcl``; the SLVT share check, since LVT has no cap.
   * - S3
     - The plan said the tile's spares could add or move a pipeline
       register. A stage on the 12-bit phase and the 32-bit symbol needs 44
       flops, against 16 in the whole tile, spread over 80 um.
     - high
     - The plan limits the tile's spares to one or two register bits
       locally; a stage across a word is a functional ECO.
     - Wording.
   * - S4
     - "Own clock" was not defined. A clk register beside the APB file has
       a pclk spare flop as its nearest, and the gated registers hang on
       clock-gate outputs while the spares hang on the ungated tree.
     - medium
     - Own clock is the clock port that the clock pin reaches through the
       tree and the clock gates; the bound is to the nearest spare flop on
       that clock, and the nearest of any clock is reported. A change to a
       gated register keeps its value with a spare mux or moves the clock
       pin.
     - ``make check-spares`` (``scripts/check_spares.py``), with the
       planted fault that removes a group's flops.
   * - S5
     - One TIELOx1 drives 38 pins a group, on a dont_touch net, and every
       change cuts one branch of it.
     - medium
     - Kept: the kit gives TIELOx1 no capacitance or fanout limit, and
       sign-off's electrical check passes on these nets. A tie cell a gate
       would add 17 cells a group, 1,500 at the top, over a share that is
       already missed.
     - Sign-off's electrical check at both levels.
   * - S6
     - The mux takes the group's inverter on its select, so a group gives
       two inverters or two muxes, not both, and has no tie-high; a new APB
       bit with enable, reset and read-back uses both AO22s, both
       inverters and a NAND2.
     - low
     - The plan states what one group can build and that a second bit
       borrows from a neighbouring group. No cell was added, since the
       top's share is already over its bound.
     - Wording.
   * - S7
     - A group placed at a register's site after global placement can be
       moved 3 to 5 um by repair and legalisation, and so can the
       registers; the 3 um margin was not protected.
     - low
     - After legalisation every register past 28 um gets a group of its
       own, and the groups are then held FIRM. The first top without this
       step had one register at 32.2 um.
     - ``make check-spares`` on the final layouts (run 24).
   * - S8
     - The plan's figures: the column is 621 um, not 667, with 15 channels,
       not 17; a line of groups at 27 um reach needs seven, not six, in the
       tile.
     - low
     - Corrected in the plan.
     - Wording.
   * - S9
     - The spares add SE loads to the planned scan-enable tree and flops to
       the chains, and a spare flop last in a chain would sit at a scan
       output.
     - low
     - The plan states the SE count with the spares and that no chain ends
       on a spare flop; sign-off took one with its D tied for logic at
       ``scan_out[8]`` in a first layout.
     - The scan-shift simulation on the chains as built; sign-off's
       electrical check (port buffers).
   * - S10
     - Spare names were not fixed, and a frozen table's except list and an
       ECO match them by name; an ECO cannot rewire a dont_touch cell.
     - low
     - Names are ``spare_NN_TYPE_S``; an ECO clears dont_touch on a spare
       before it rewires it.
     - The spare check, which finds the groups by these names.
   * - S11
     - The release's cell targets: 16 tiles of 20,000 and a top of 40,500
       are 360,500, over the macro's 360,000, and utilization with and
       without the spares was not given.
     - low
     - The run record gives the macro's count with all spares and the
       tile's utilization with and without them.
     - ``make check-buffers`` and the run record of release 1.3.

The plan's own miss, the top's share, stands as a listed miss with its
figure in the run record and the README.

Long-tap freeze on the spare cells (release 1.4)
------------------------------------------------

The ECO plan of release 1.4 (*thornback-nlpt specification* of release 1.4,
Long-tap freeze on the spare cells) was reviewed in one pass by a reviewer who had no part in
it, against release 1.3's routed netlist, the ECO's netlist and the
interface. The next state of every changed register was compared with the
patched RTL, exhaustively or by a solver, the bench was run on the ECO's
netlist, and the ECO's netlist was run in lockstep with the patched RTL
through each reset alone and both together at 41 offsets across a CONTROL
write. No functional fault was found. The faults below were in the plan's
figures, one interface bound, the base check and the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The path table gave +54.0 ps of hold at FF from the hold register
       to the read data, a path whose hold the constraints set false; the
       figure was that of CONTROL bit 1 to the read data.
     - low
     - The row shows no hold check, as in release 1.3.
     - The ECO's final stage report of every moved pin's worst paths.
   * - E2
     - The plan measured distances only to drivers that release 1.3 had,
       so the compute copy's AO22 read 36.2 um (to its hold select) where
       CONTROL bit 1's inverter is 41.1 um away.
     - low
     - The plan takes each new net's driver from its own edits; the
       specification gives 41.1 um.
     - The plan's report (run 26).
   * - E3
     - The path table left out the APB inputs to the read data through the
       new read term (+1890.0 ps), the worst new pclk path, and two of its
       figures were in no report of the build.
     - low
     - The row is added, and the final stage writes the worst setup and
       hold path through every pin that the ECO connected.
     - ``reports/final_eco_paths.txt`` (run 26).
   * - E4
     - The interface said the refresh after ``rst_n`` starts within three
       pclk periods of its rise; with a CONTROL read answered during the
       reset it starts at the fourth edge (19,998 ps at worst).
     - low
     - Four pclk periods, five in silicon; the conclusion (long before edge
       s+68) stands.
     - The bench's ``rst_n`` sweep with an access held across the end of
       the reset.
   * - E5
     - No bench run set freeze_long and applied both resets together.
     - low
     - Closed in release 1.5. The freeze_long run's seventh sequence sets
       bit 1 and loads the long taps by TAP write, applies both resets
       together at their minimum length from a random point of random
       traffic, and sweeps a CONTROL read, a CONTROL write or a TAP read
       across their end at 57 offsets, one clk period apart; it checks
       CONTROL, the long and short taps and the access against the model
       and the interface. With resets of equal length the refresh sets the
       compute-side copy before any accumulator can move, so no port shows
       that copy's reset; a last round holds ``presetn`` 300 clk periods
       past ``rst_n``, so that the compute side adapts on its reset values.
     - Run 28: the bench passes, and the copy's reset taken out of the RTL
       fails the last round only (four tap reads differ from the model).
   * - E6
     - The ECO stage reads release 1.3's database, whose content no digest
       held: a planted clock fault in ``final.odb`` would have passed until
       sign-off's frozen check.
     - low
     - The ECO stage writes the database that it reads as DEF and stops
       unless that equals the final DEF's digest.
     - A damaged copy stopped the stage (run 26).
   * - E7
     - The plan said the long-tap pins' fan-in cones reach only g0 to g3.
     - low
     - Fan-out cones.
     - Wording.

Spare groups by kind (release 1.5)
----------------------------------

The split of the top's spares into flop and gate groups (*thornback-nlpt
specification*, Spare cells) was reviewed in one pass by a reviewer who had
no part in it, against release 1.3's and release 1.4's layouts, release 1.4's
change and the first layout made with the plan. The counts and the share
were recomputed from release 1.3's register places, release 1.4's tightest
path was timed from its placement with its gates moved, and the first
layout's groups, chains and cells were read. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S12
     - The spare flops were not LVT: repair resized the free flops, and the
       first layout held 82 of its 85 as SDFHx1 RVT and one as SDFHx2
       (release 1.3's top had 170 of 176 RVT), 24 ps slower from clock to
       QN at SS. The spare check took any scan flop.
     - high
     - Every stage that repairs sets each spare back to its planned cell
       before hold repair, and the check holds every member to its
       planned LVT cell.
     - ``make check-spares`` with the planted fault ``spares_rvt_flop``;
       run 28 (88 of 88 spare flops SDFHx1 LVT).
   * - S13
     - The plan priced the 60 um detour at 75 ps by one INVx2. Each leg has
       its own driver and the weaker ones take 5 to 10 ps a fF; release
       1.4's tightest path, timed from its placement with its gates 60 um
       away, lost 102 ps with x2 gates and 186 ps with x1 gates. 547 of
       release 1.3's register inputs had less than 100 ps of slack.
     - medium
     - The specification gives the detour by driver and limits the reach
       to paths with about 200 ps of slack; a change on a tighter path takes
       x2 gates and is timed from its placement before routing.
     - The timing of a later change's own paths.
   * - S14
     - The plan said a second flop lies at most 54 um away. On release
       1.3's registers the second spare flop on the same clock lay up to
       63.5 um away on ``clk`` and 98.4 um on ``pclk`` (84 of 85 ``pclk``
       registers past 54 um), since the two ``pclk`` groups stood 73.6 um
       apart.
     - medium
     - ``pclk`` flop groups hold a second flop. ``make check-spares``
       reports each clock's second-flop distance, which the specification
       no longer bounds.
     - Run 28: the second flop lies at most 27.2 um away on ``pclk`` and
       60.4 um on ``clk``.
   * - S15
     - On release 1.3's placement the south block had three gate groups and
       release 1.4's change would take two (three NOR2s where one group
       holds two), leaving the APB registers' nearest free gates about 66 um
       away for a second change of that size.
     - medium
     - None in the layout: three more gate groups in the south block (51
       cells) do not fit the 2% share. The specification states the case.
     - The specification's text.
   * - S16
     - The share's margin is about 40 cells, and the repair of the cover
       adds groups with no bound, so an overrun would show only after
       routing.
     - low
     - The placed stage reports the spare share (``placed_figures.txt``).
     - ``make check-spares`` on the final layout.
   * - S17
     - The plan's account of the covers was wrong (a 56 um cover from
       mid-channel reaches x 26.5 to 138.5, not the column's width, and the
       west strip gets a flop group every 18 um, not every 30 to 50 um);
       its counts were right.
     - low
     - The specification gives the groups by region from the layout.
     - Wording.
   * - S18
     - The gate check measured to the nearest free gate cell, so a group
       whose NOR2, AOI21 and AO22 cells were used would still cover its
       registers through its XOR2s.
     - low
     - The check takes the nearest free cell of every gate type.
     - ``make check-spares`` (the planted fault ``spares_gate_group_removed``
       leaves 25 registers past 60 um on run 28's layout).
   * - S19
     - The specification's Scan section and the integration notes' spare
       counts were release 1.3's.
     - low
     - Both are taken from run 28.
     - Wording.
