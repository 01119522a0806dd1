Tile whole sign-off
===================

``signoff run signoff/nlpt_tile.toml`` on the routed tile (commit 0d84da1):
verdict SIGNOFF OPEN, 26 checks passed, two items pending.

A first whole run showed the tile's SS timing model up to 10.1 ps off the
tile timed with sign-off's parasitics (40 arcs, setup and hold at
``ring_sums`` and ``pwr_north``), against a bar of 5 ps or 3%. Cause: the
layout tool's own extraction differs from the one that sign-off runs. Fix
(commit 9e421e8): the ECO stage, the final timing and the views read a SPEF
extracted by OpenROAD from the routed DEF, as sign-off does; the models then
match to within the bar at SS, TT and FF.

Lines from the report:

.. code-block:: text

   setup/func/SS        0.011489 ns (at least 0), chain_in[0] to u_gradient.chain_out[18]/D
   hold/func/FF         0.006739 ns (at least 0)
   port_skew/func/SS    0.010769 ns (at most 0.0476); 0 of 759 port registers over
   slew/func/TT         41.91 ps (at most 60); 0 of 2668 pins over
   drop/VDD             0.21086 % (at most 0.5), 1.48 mV
   drop/VSS             0.21229 % (at most 0.5), 1.49 mV
   deck                 ran 258 rules; 15788 markers in 11 stock rules, not judged
   opens                0 of 24010 nets open
   mutants/all          100 %, 30 of 30 caught
   mutants/control      66.667 % (at least 70), 2 of 3 caught

==========================  ==========
figure                      value
==========================  ==========
logic cells                 16,328
placed cells                21,348
utilization (signoff)       68.9%
setup WNS SS / TT / FF      +11.5 / +84.8 / +114.4 ps
hold WNS SS / FF            +23.4 / +6.7 ps
clock latency SS            153 ps, skew 21 ps
power (workload, TT)        10.9 mW
IR drop                     0.21% (limit 0.5%)
DRC / router violations     0 / 0
==========================  ==========

Open items:

* ``nlpt_tile:mutants:control``: the draw gave only three control mutants
  that are not equivalent. The survivor holds ``tile_reset`` at 0 as the
  clear of the tile's valid pipeline. Within the specification that clear is
  redundant: the minimum reset of 16 clk periods shifts 16 invalid groups
  into a pipeline of 15 stages, so no input that the specification allows
  shows the mutant. It stays listed as a miss.
* ``nlpt_tile:record``: runs/signoff.csv gets its row from a recorded run.

Not run here: the project's own checks (flat timing, clock latency, tile
models, scan shift), which the top's run and ``make checks`` cover.
