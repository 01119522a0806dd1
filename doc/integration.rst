thornback-nlpt integration notes
================================

Four ``nlpt`` macros are stacked north to south and abutted. Instance q takes
symbols 16q to 16q+15 of the 64 that the receiver recovers per clock, so
instance 0 is the northernmost and holds the earliest symbols of each clock.
All four share ``clk``, ``rst_n``, ``pclk``, ``presetn`` and the APB bus, each
with its own ``apb_psel``.

Abutment
--------

Each instance exchanges the exact powers of its edge lanes with its neighbors
through pins on its north and south edges. ``north_pwr_out[i]`` lies at the
same x offset and on the same layer as ``south_pwr_in[i]``, and
``north_pwr_in[i]`` as ``south_pwr_out[i]``. When instance q+1 abuts the
south edge of instance q, its ``north_pwr_in[i]`` touches q's
``south_pwr_out[i]`` and its ``north_pwr_out[i]`` touches q's
``south_pwr_in[i]``, so the exchange needs no chip routing. The build writes
the pin map of every pair, with offset and layer, from the placed macro.

Both ends of a port pair are registers inside the macros, clocked at T0+3 on
the sending side and T0+4 on the receiving side. Each direction has a budget
of 380 ps at the pins, which leaves the abutted wire of a few micrometres
with ample margin when the two macros' clock latencies lie in the same window
(450 to 590 ps at SS).

Ring closure at the ends of the stack
-------------------------------------

The northernmost instance has no northern neighbor, and the southernmost none
to the south. A single chip register between the two ends would leave about
660 ps for 3.24 mm of wire, which is not enough. The chip instead forms both
missing inputs from its own symbol input bus.

``north_pwr_in`` of instance 0 carries the powers of the last N symbols of the
previous clock's 64 (positions 64-N to 63), and ``south_pwr_in`` of instance 3
those of the first N symbols of the next clock's 64 (positions 0 to N-1). Each
field is

``P = min((XI*XI + XQ*XQ + YI*YI + YQ*YQ) >> 6, 1023)``

of that symbol, and zero when its group is invalid. Field i of
``north_pwr_in`` is the symbol N-i positions before lane 0, and field i of
``south_pwr_in`` the symbol i+1 positions after lane 15.

A group taken at edge s by the instances is in the tile input registers at
T0 = s+36, and the instances take these powers at edge T0+4 = s+40. The
previous group's symbols are on the bus at edge s-1 and the next group's at
edge s+1, so a chip pipeline whose first register samples the bus and whose
last register changes at edge s+39 has 41 registers at the north end and 39
at the south end. The chip must keep this alignment whenever it changes the
delay in front of the macros.

Clocks and resets
-----------------

``clk`` (952 ps) and ``pclk`` (5 ns) enter at the southwest corner, where the
chip's clock spine runs. Both are balanced inside the macro so that every port
register lies between 450 and 590 ps of latency at SS with at most 100 ps of
skew. The Liberty models give that latency, and the chip's tree should let the
four instances see ``clk`` within a few tens of picoseconds of each other,
because the neighbor powers cross between them in one cycle.

``rst_n`` and ``presetn`` are asynchronous, active low, and must each stay low
for at least 16 clk periods (15.232 ns). They are synchronized inside the macro, and the compute
reset takes effect four clk edges after it is sampled. The macro ignores
``sym_in_valid`` while its compute domain is in reset, and answers no APB
transfer while its APB domain is in reset.

Scan
----

``scan_en`` at 1 shifts the nine chains from ``scan_in`` to ``scan_out`` with
both clocks at 5 ns; chain 8 holds the ``pclk`` flops. Chains invert, because
the kit's scan flops have only an inverted output, so a pattern leaves
inverted at every odd count of flops. ``scan_en`` must be 0 in function.

Hand-off views
--------------

The build delivers the GDS, the LEF, Liberty models at SS, TT and FF, the
gate-level netlist, SPEF, the SDC of each mode and the north and south pin
map.
