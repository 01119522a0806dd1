Run 18: where the hold buffers and repair buffers of release 1.0 come from
==========================================================================

The layouts measured are those of release 1.0, commit 20a28fe, built from a
clean checkout in run 17, timed with that commit's constraints. The census
script is ``scripts/hold_census.tcl``, added with this record and run in a
clean checkout of 20a28fe (``make census``). It was run once on
each level, hold at FF on the extracted parasitics, and once more on the top
for each group of setup repair buffers, each time from a freshly read
database, at SS on wires estimated from the placement. Power is the sign-off
run's per-instance power on the workload at TT.

Lines from the reports:

.. code-block:: text

   1. hold buffers: 3832 in nlpt_tile, 1849 endpoints
   1. hold buffers: 5772 in nlpt, 1488 endpoints
   port sym_in_data  512  3702.0  38.8  54.6  -73.8  -60.7 capture +4.6 ps from the reference, input delay 1.8 ps, early and late clock spread 46.1 ps
   [INFO RSZ-0026] Removed 1202 buffers.
   group symbols: cells 1202, with 51.1 ps, without -5.7 ps, change -56.9 ps, slew 1 to 1, capacitance 0 to 0
   group reset: cells 138, with 46.6 ps, without -1370.0 ps, change -1416.7 ps, slew 1 to 1064, capacitance 0 to 6

Hold buffers
------------

A buffer that serves several endpoints is shared among them, so the buffer
columns add up to the level's count. The path column is the mean number of
hold buffers between an endpoint and the nearest other cell.

==========================  =========  =======  =====  =========  =======  =====
endpoint                    tile ends  buffers  path   top ends   buffers  path
==========================  =========  =======  =====  =========  =======  =====
register data (D)           772        2,675    3.47   771        4,881    6.33
scan shift (SI)             651        668      1.05   205        257      1.27
tile or register file pin   0          0        none   291        388      1.33
combinational pin           421        484      1.30   220        245      1.13
output port                 5          5        1.00   1          1        1.00
all                         1,849      3,832             1,488      5,772
==========================  =========  =======  =====  =========  =======  =====

The tile uses BUFx2 and BUFx4 RVT cells (2,626 and 1,201), the top the same
two (1,872 and 3,900). At the top, 425 endpoints carry 7 buffers in series
and 171 carry 8. The combinational endpoints of both levels mostly reach
scan enable pins (SE), that is the scan_en distribution, and in the tile
also the D pins of ``u_gradient.chain_out``.

Worst hold path at FF of the register data and macro endpoints, by
startpoint. "Without" is the slack less the delay of the hold buffers on
that path. Port paths start from the register that the port budgets name
as reference.

===============================  =====  =======  ========  =========  ===========================
start                            ends   buffers  worst     worst      capture from reference,
                                                 slack     without    uncredited clock spread
===============================  =====  =======  ========  =========  ===========================
tile: chain_in                   239    515      +12.5     -33.8      +0.3 ps, 17.3 ps
tile: taps                       120    548      +16.4     -48.4      -5.3 ps, 16.5 ps
tile: pwr_north, pwr_south       180    894      +13.1     -56.3      +3.8 to +4.3 ps, 17.4 ps
tile: ring_sums, long_term       90     466      +18.1     -54.5      +1.9 to +6.1 ps, 17.8 ps
tile: sym_in                     32     141      +16.7     -49.6      -0.4 ps, 17.5 ps
tile: register                   111    111      +17.4     +0.8       skew +9.4 ps mean
top: sym_in_data, sym_in_valid   513    3,709    +38.4     -73.8      +4.6 ps, 46.1 ps
top: north_pwr_in, south_pwr_in  175    1,077    +33.6     -61.1      +0.2 to +3.1 ps, 46 ps
top: apb                         11     21       +13.2     -14.1      -6.6 ps, 35.1 ps
top: register                    333    432      +14.6     -20.7      skew -2.6 ps mean
top: tile outputs                30     30       +43.6     +28.3      none
===============================  =====  =======  ========  =========  ===========================

The tile's ports take a minimum input delay of -29.2 ps from the reference
(-30 ps in the constraints), the top's 0.6 to 4.6 ps (0 ps and the port's
driver). The tile's register-to-register paths are all between gated
branches, the top's all between ungated ones, with skews of -10 to +20 ps
in the tile and -20 to +20 ps at the top, and no launch and capture register
on the same leaf.

Scan shift endpoints, launch and capture clock branch at FF, with the skew
as mean and largest:

=======================  ====  ===============  ====  ===============
branch                   tile  tile skew (ps)   top   top skew (ps)
=======================  ====  ===============  ====  ===============
gated to gated           458   +3.3, 16.1       0     none
gated to ungated         19    -2.3, 3.1        55    -1.1, 6.8
ungated to gated         81    +7.4, 13.9       31    +1.8, 5.1
ungated to ungated       92    +0.3, 6.1        114   +2.0, 14.1
launched by a port       1                      4
launched by a tile pin   0                      1
=======================  ====  ===============  ====  ===============

Thirteen tile endpoints share the launching register's leaf buffer, and no
top endpoint does.

Power of the hold buffers on the workload at TT:

==========================  =========  =========  ==============
class                       tile (uW)  top (uW)   share of level
==========================  =========  =========  ==============
register data (D)           849.9      2,245.6    6.48% / 3.01%
scan shift (SI)             176.4      50.0       1.35% / 0.07%
tile or register file pin   none       300.2      0.40% at top
combinational pin           77.1       78.0       0.59% / 0.10%
all hold buffers            1,108.4    2,675.3    8.45% / 3.58%
level, every instance       13,111.2   74,694.7
==========================  =========  =========  ==============

Across the macro's 16 tiles and its top the hold buffers draw 20.4 mW,
about 6.8% of the 298.9 mW of run 17.

Setup repair buffers of the top
-------------------------------

Each of the top's 14,136 rebuffer cells is grouped by the original driver
of its net, behind buffers and inverters. A logic driver goes to the group
that most registers of its fan-in cone belong to. The sinks are the pins
the nets reach through buffers and inverters. Worst setup slack at SS over
those sinks, both with estimated parasitics, before and after the group's
cells were removed:

================================  ======  =====  ========  =========  ==============  ==============
group                             cells   nets   with      without    slew            capacitance
================================  ======  =====  ========  =========  ==============  ==============
symbol inputs                     1,202   926    +51.1     -5.7       1 to 1          0 to 0
taps, long-term and ring sums     3,901   959    -0.1      -686.2     1 to 1,920      0 to 93
gradient chain                    1,560   759    +42.0     -452.8     1 to 425        0 to 30
u_power_history                   906     840    +38.3     -120.3     1 to 3          0 to 0
u_power_exchange, neighbour pins  2,995   602    +29.6     -616.2     1 to 2,088      0 to 113
u_block_power                     210     95     +32.6     -143.6     1 to 54         0 to 0
scan_en                           792     1      untimed   untimed    1 to 1          0 to 0
reset tree                        138     9      +46.6     -1,370.0   1 to 1,064      0 to 6
tile outputs                      1,095   300    +32.0     -437.2     1 to 141        0 to 13
others                            1,337   889    +42.0     -522.4     1 to 413        0 to 14
================================  ======  =====  ========  =========  ==============  ==============

Every group's cells were removed in full. Slew and capacitance are the
design's violation counts.

Causes
------

Most hold buffers serve input ports, not register-to-register paths. In the
tile, 661 of the 772 register data endpoints start at a port and carry 2,564
of the 2,675 buffers. Without them those paths miss hold by 34 to 56 ps, the
-30 ps hold budget at every pin plus about 17 ps of clock spread that the
paths get no credit for, since the port's delay hangs on the reference
register's early clock and the capture register's late clock. At the top,
sym_in_data alone takes 3,702 buffers, about 7 for each of its 512
endpoints. The top's budget is 0 ps, but with about 345 ps of clock latency
at FF the 5% derates leave 46 ps of uncredited spread, and the paths miss
by up to 74 ps. The neighbour power inputs take 1,077 more on the same
account.

Register-to-register paths need little. Their skews stay within 20 ps at
both levels, and without the buffers the worst path misses by 21 ps at the
top and meets at +0.8 ps in the tile. Most of those buffers carry the
repair's 10 ps hold margin. The scan shift endpoints need about one buffer
each on skews of at most 16 ps, and the combinational endpoints lie on the
scan enable distribution.

The top's setup repair buffers are nearly all needed. Taking out any timed
group but the symbol inputs costs 159 to 1,417 ps of slack and brings slew
violations, the reset tree's 138 cells most of all. The symbol inputs'
1,202 cells buy only 57 ps, and without them 7 sinks fail by at most 5.7
ps, so that group is where a smaller repair could come from.

Not measured
------------

Flat timing against the tile timed alone was not run, so the difference in
hold slack at the tile's endpoints between the two is not known. The hold
slack of the scan shift endpoints was not timed, since scan_en is held at 0
in function; only their clock branches and skews were measured. The slew
and capacitance checks do not see the scan_en net for the same reason, so
its 792 cells were not judged. The hold buffer delays left out of a path
were subtracted, not timed again, and do not include the wire from the
driver to the first buffer. The setup figures rest on estimated wires, and
the clock latencies estimated at SS differ from the extracted ones (the
reference register's clock arrives at 767 ps), so they compare the groups
with one another and do not restate the sign-off slack.
