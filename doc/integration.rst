thornback-nlpt integration notes
================================

The receiver places four ``nlpt`` macros in one column, abutted north to
south. Instance q takes symbols 16q to 16q+15 of the 64 that the receiver
recovers per clock, so instance 0 is the northernmost and holds the earliest
symbols of each clock. All four share ``clk``, ``rst_n``, ``pclk``,
``presetn`` and the APB bus, each with its own ``apb_psel``. The ports and
their function are given in *thornback-nlpt interface*, and the sizes, power
grid, clock tree and scan in *thornback-nlpt specification*.

The macro is 165.078 x 657.450 um. It contains 16 instances of the hardened
lane tile ``nlpt_tile`` and 8 register files ``fakeregfile_64x64``, and is
routed on M1 to M7 with an M8 and M9 supply mesh.

Views
-----

``make handoff`` builds every view from a clean checkout, through the
macro's final layout and views (``nlpt-final``, ``nlpt-views``) and the
tile's final layout (``nlpt_tile-final``), and collects them in
``build/handoff``:

=======================  =====================================================
file                     contents
=======================  =====================================================
``nlpt.gds``             the routed macro with the kit's cells and the tile's
                         layout merged in; the register files are empty cells
``nlpt.lef``             abstract: pins, supply pins on M9, every layer from
                         M1 to M9 obstructed over the whole die
``nlpt_SS.lib``,         timing models, one a corner, written from the
``nlpt_TT.lib``,         routed macro and its extracted parasitics
``nlpt_FF.lib``
``nlpt.v``               gate-level netlist of the macro, the tiles as
                         instances
``nlpt_tile.v``          gate-level netlist of the tile
``nlpt_SS.spef`` ..      parasitics of the macro and of the tile for SS, TT
``nlpt_tile_FF.spef``    and FF (see below)
``nlpt_func.sdc``,       constraints of the function and the shift mode
``nlpt_shift.sdc``
``nlpt_pin_map.csv``     the north and south abutment pairs
``nlpt_pins.csv``        every pin of the abstract: direction, edge, layer,
                         offset and width, and each supply strap
``integration.rst``      this note
``SHA256SUMS``           digests of the files above
=======================  =====================================================

The extraction rules of the kit have a single corner, so each level has one
extraction. Its SPEF is delivered under the name of each corner, and the three
files of a level are the same. The timing models and the netlists' own
timing were written from that extraction at each corner's cells.

The pin map and the pin summary are also committed in ``handoff/``, generated
by ``handoff/pin_tables.py`` from the abstract, and sign-off holds the
committed copies equal to the ones that ``make handoff`` writes. The
generator stops if a north and south pair differs in offset, layer or width,
or if the abstract's pairs differ from the pin map that the layout writes.

Corners and modes
-----------------

=======  ============================  =========================================
corner   conditions                    use
=======  ============================  =========================================
SS       0.63 V, 100 C                 setup in both modes
TT       0.70 V, 25 C                  typical timing and power
FF       0.77 V, 0 C                   hold in both modes
=======  ============================  =========================================

=======  ================================================================
mode     constraints
=======  ================================================================
func     ``clk`` 952 ps, ``pclk`` 5 ns, ``scan_en`` held at 0
shift    both clocks 5 ns, ``scan_en`` held at 1
=======  ================================================================

Both modes use an uncertainty of 30 ps for setup and 8 ps for hold, 5% on-chip
variation early and late, and twice that on the register files. The ports
were closed with a BUFx2_ASAP7_75t_L driver and 10 fF of load.

Port budgets count from the clock edge at the macro's own registers, not
from the clock pins. The layout took them from the register whose latency was
nearest the mean at SS and FF. The integration constraints name that register
of each clock for each mode (``-reference_pin``), so they time the netlist
exactly as the layout did. Every new layout can move the mean, and the
constraints committed in ``handoff/`` therefore hold a placeholder for each
register. ``make handoff`` finds the registers on the routed macro with the
layout's constraints, prints each with its arrival against the mean at SS
and FF, and writes the delivered constraints with them filled in. It stops
if a clock has no register or a placeholder is left. A check then times the
routed macro with the delivered constraints and with the layout's, and
requires the same slack within 0.05 ps in every port group at SS and FF.
Both constraint files also hold the TAP write's crossing exceptions of
release 1.2, so that the macro's netlist timed with them meets setup inside
as it does with the flow's.

=================================  =========  =========  ====================
ports                              clock      budget     mode
=================================  =========  =========  ====================
``sym_in_*``, ``sym_out_*``        ``clk``    430 ps     both
neighbour powers                   ``clk``    380 ps     both
APB                                ``pclk``   2,500 ps   both
``scan_in[7:0]``,                  ``clk``    190 ps     func
``scan_out[7:0]``                             2,500 ps   shift
``scan_in[8]``, ``scan_out[8]``    ``pclk``   2,500 ps   both
``rst_n``, ``presetn``             async      952 ps     both, on the wire
=================================  =========  =========  ====================

A budget is the time left outside the macro, at the pin, from that edge:
an input may arrive that long after it and an output must be taken that long
before the next one. Every budget has a minimum of 0 ps for hold.

``clk`` and ``pclk`` are asynchronous. The only paths between them are the
configuration handshake's request and acknowledge toggles, which enter
two-flop synchronizers, and the words that are held while a request is open
(CONTROL, the tap index, the tap value, the TAP write flag and the hold
register). Each of these is bounded to 952 ps of wire and has no hold
requirement. Both constraint files give the same exceptions.

Pins
----

=======================================  ======  =====  ==================
pins                                     edge    layer  offset um
=======================================  ======  =====  ==================
``clk``, ``pclk``, ``rst_n``,            west    M4     1.980 to 32.268
``presetn``, ``scan_*``, APB
``sym_in_data``, ``sym_in_valid``        west    M4     35.580 to 650.508
``sym_out_data``, ``sym_out_valid``      east    M4     35.580 to 650.508
``north_pwr_out``, ``north_pwr_in``      north   M5     30.060 to 151.164
``south_pwr_in``, ``south_pwr_out``      south   M5     30.060 to 151.164
``VDD``, ``VSS``                         die     M9     26 straps each
=======================================  ======  =====  ==================

Offsets are of the pin's centre, from the die's west edge for the north and
south edges and from its south edge for the west and east edges. Each lane's
symbols lie at the height of its tile. ``nlpt_pins.csv`` lists every pin.

Abutment
--------

Each instance exchanges the exact powers of its edge lanes with its
neighbours through pins on its north and south edges. ``north_pwr_out[i]``
lies at the same offset, on the same layer and with the same width as
``south_pwr_in[i]``, and ``north_pwr_in[i]`` as ``south_pwr_out[i]``, 0.480
um east of the first pair. When instance q+1 abuts the south edge of instance
q, its ``north_pwr_in[i]`` touches q's ``south_pwr_out[i]`` and its
``north_pwr_out[i]`` touches q's ``south_pwr_in[i]``, so the exchange needs no
chip routing. ``nlpt_pin_map.csv`` gives the 180 pairs with offset and layer.
The powers that instance 0 sends north and instance 3 sends south are not
used and are left open.

Both ends of a pair are registers inside the macros, clocked at T0+3 on the
sending side and T0+4 on the receiving side. Timed on the macro's own models,
two abutted instances on one ``clk`` of 952 ps with their pins joined by no
wire have these slacks (release 1.5's models, run 28):

===========================  ==============  ==============
direction                    setup, SS       hold, FF
===========================  ==============  ==============
north to south               +407.4 ps       +193.7 ps
south to north               +482.2 ps       +161.8 ps
===========================  ==============  ==============

The two sides together take 514.6 ps of the cycle at most, against the 760 ps
that the budgets of 380 ps allow.

Ring closure at the ends of the stack
-------------------------------------

The northernmost instance has no northern neighbour, and the southernmost
none to the south. The chip forms both missing inputs from its own symbol
input bus, so that no path runs along the 2.63 mm of the stack.

``north_pwr_in`` of instance 0 carries the powers of the last N symbols of
the previous clock's 64 (positions 64-N to 63), and ``south_pwr_in`` of
instance 3 those of the first N symbols of the next clock's 64 (positions 0
to N-1). N is 9. Each field is

``P = min((XI*XI + XQ*XQ + YI*YI + YQ*YQ) >> 6, 1023)``

of that symbol, and zero when the group in which that symbol arrived was
invalid. Field i of ``north_pwr_in`` is the symbol N-i positions before lane
0, and field i of ``south_pwr_in`` the symbol i+1 positions after lane 15.

A group taken at edge s by the instances is in the tile input registers at
T0 = s+36, and the instances take these powers at edge T0+4 = s+40. The
previous group's symbols are on the bus at edge s-1 and the next group's at
edge s+1, so a chip pipeline whose first register samples the bus and whose
last register changes at edge s+39 has 41 registers at the north end and 39
at the south end. Its last register drives the port within the 380 ps budget.
The chip must keep this alignment whenever it changes the delay in front of
the macros.

Clocks
------

``clk`` and ``pclk`` enter at the southwest corner. Inside the macro each
runs on its own balanced tree, and the models give its latency as clock tree
paths, from an ideal edge at the pin to the earliest and latest register
(release 1.5, run 28):

=======  ================  ================  ====================
corner   ``clk`` ps        ``pclk`` ps       ``clk`` min. period
=======  ================  ================  ====================
SS       495.7 to 570.2    505.6 to 524.4    952.0 ps
TT       392.4 to 454.1    374.4 to 385.4    702.2 ps
FF       327.4 to 386.9    295.9 to 305.6    529.4 ps
=======  ================  ================  ====================

The minimum period at SS is not a functional figure. The session that
writes the models times ``scan_en`` as a single-cycle input (see Scan), and
its paths to the tiles' ``scan_en`` pins then set that period.
With ``scan_en`` static, as in function, the tiles' registers need 943.9 ps
(the tile model's minimum period at SS).

The port registers alone span 523.3 to 570.3 ps at SS (mean 546.0 ps) and
341.4 to 366.0 ps at FF (mean 353.8 ps) for ``clk``, and 517.3 to 524.2 ps
and 301.6 to 305.5 ps for ``pclk``, with the routed macro's parasitics.

The chip's registers that meet the macro's ports must be clocked as if they
lay inside it. The port budgets count from the macro's port registers, so
the chip's tree must bring its own registers' edges to the ``clk`` pin's
arrival plus the port registers' mean latency, 546.0 ps at SS and 353.8 ps
at FF, and any offset from that comes out of the budgets above. Between
abutted instances, a difference in ``clk`` arrival at their pins moves the
neighbour-power paths. It must stay below the smallest slack in the table of
the previous section, 161.8 ps by the models with no chip wire, and should be
kept to a few tens of picoseconds so that the chip's own uncertainty fits.

Supply and bumps
----------------

Both nets land on M9. The abstract gives 26 M9 straps of VDD and 26 of VSS as
pins, 2 um wide, alternating, each net every 6.25 um, running the full
height of the die to the north and south edges, so that the straps of
abutted instances join. M8 carries a mesh of both nets below them, which the
chip does not reach.

The bump map has bumps of 16 um on a 50 um pitch in x and y, in columns at
22.5, 72.5 and 122.5 um from the die's west edge and rows from 25 um above
its south edge, VDD and VSS alternating along each row and column, with VDD
at the southwest bump. Under each bump lie three M9 straps of its net. The
map repeats on every instance. Because the die is 657.45 um tall, the last
row of one instance (625 um) and the first row of the instance above it lie
57.45 um apart and carry the same net, so the chip's bump array is not one
uniform grid across the stack.

The static IR-drop limit is 2.5% of the supply, 0.5% inside the tile and
2.0% in the macro down to the tiles' pins. Sign-off's IR check on the
layout of release 1.5 (run 28) gives 1.55% on VDD and 1.75% on VSS, with
1.8 mW for each register file.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. Each must stay low
for at least 16 ``clk`` periods (15.232 ns). Each enters its own domain through
a two-flop synchronizer and the other domain through two more, and the
compute reset takes effect four ``clk`` edges after it is sampled. The macro
ignores ``sym_in_valid`` while its compute domain is in reset, and answers no
APB transfer while its APB domain is in reset. Inside the macro, the path
from either pin to its first synchronizer stage is bounded to one ``clk``
period, and it has no hold requirement.

Scan
----

``scan_en`` at 1 shifts the nine chains from ``scan_in`` to ``scan_out`` with
both clocks at 5 ns. Chains 0 to 7 hold the ``clk`` flops, two tiles each, and
chain 8 holds the ``pclk`` flops. Chains invert, because the kit's scan flops
have only an inverted output, so a pattern leaves inverted after an odd count
of flops. ``scan_en`` must be 0 in function.

The models keep the arcs that the functional session gives ``scan_en``, a
setup arc to ``clk`` of up to 0.85 ns and a hold arc of up to 0.46 ns at
SS, and release 1.5 leaves them so. A Liberty model holds one set of arcs
for all modes, ``scan_en`` switches only between shift and capture while the
tester holds both clocks, and in neither mode's constraints does it switch
under a running clock: function holds it at 0 and shift at 1. Its arcs are
therefore right as delays and wrong only as a one-cycle requirement, and they
set the model's minimum period of ``clk`` at SS (952.0 ps), where the
tiles' functional paths need 943.9 ps. The layout times the same paths over
four ``clk`` cycles. The chip must hold ``scan_en`` at 0 by case analysis in
its functional constraints, as the macro's own do, so that neither the arcs
nor that period bind ``clk``. In its scan constraints it times ``scan_en``
against the 5 ns shift clock, which the arcs meet, or gives it the four
cycles that the layout assumes.

Spare cells
-----------

Both levels hold groups of spare cells for later changes on the metal and
via layers (*thornback-nlpt specification*, Spare cells). Each tile holds 8
mixed groups of 19 cells (``spare_NN_TYPE_S``, two scan flops and the common
gates), and the top holds groups by kind: 85 flop groups
(``spare_fNN_flop_0``, a second ``spare_fNN_flop_1`` in the three ``pclk``
groups, with ``spare_fNN_inv_0`` and the tie ``spare_fNN_tie_0``) and 31 gate
groups (``spare_gNN_TYPE_S``, eight gates in two strengths and a tie), 785
cells, 3,217 in the macro. Every register of the top lies within 30 um of a
spare flop on its own clock and within 60 um of a free gate of each type.
The spares are LVT, their inputs are tied low and their outputs are open.
Their flops are on ``clk`` or ``pclk`` and in the scan chains, so a pattern
passes through them, and capture loads 0 into them. A tool that counts
unloaded cells or flops without fan-out will find them; they are there by
design.

Release 1.5
-----------

Release 1.5 is a new layout of the top, so every mask of the macro is made
again. Its tile is release 1.3's, unchanged to the byte. CONTROL bit 1,
freeze_long (*thornback-nlpt interface*, APB), which release 1.4 made on
release 1.3's spare cells, is now in the RTL: its registers are
``u_apb_regs.freeze_long`` (``pclk``) and ``u_config_sync.freeze_long``
(``clk``), and the integration constraints of both modes hold it with the
rest of CONTROL. The outline, the pins and their layers, the pin tables and
the supply mesh are those of releases 1.3 and 1.4.

Register files
--------------

The kit has no layout for ``fakeregfile_64x64``. In ``nlpt.gds`` it is an
empty cell of that name, placed eight times, and the chip's merge must supply
the cell. Its abstract and its timing model are the kit's
(``lef/fakeregfile_64x64.lef`` and ``lib/NLDM/fakeregfile_64x64.lib`` of the
ASAP7 platform). The model is typical only, so the macro's SS and FF timing
use it with an on-chip variation of 10%. The register files are behind the
macro's own registers, and no arc of the macro's models starts or ends at
one.

Estimates
---------

These figures rest on a typical-only model or on an abstract, and are
estimates:

* every path inside the macro through a register file, at SS and FF;
* the IR drop, which takes 1.8 mW for each register file;
* the neighbour-power slacks above, which time each instance by its model,
  with no wire and with both ``clk`` pins on one ideal edge.

Open
----

* The models were not read by another timer, and the neighbour-power paths
  were not timed at TT or for hold at SS.
