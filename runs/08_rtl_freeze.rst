RTL freeze
==========

The RTL is frozen at commit fb697b1, the last commit that touched
``rtl/``. Later RTL changes need a reason from a report, a review or a
failing test.

Before the freeze, every result that could call for an RTL change was read:

* the tile's whole sign-off run (run 05): setup, hold, clocks, electrical,
  equivalence with the RTL and the synthesized netlist, gate-level
  simulation and crossings pass;
* the top's whole sign-off run (run 07): setup and hold pass at every
  corner and mode; its failures are in the power grid, the DRC of the
  stacked vias and configuration entries, none in the logic;
* flat timing across both levels on the routed netlists with the extracted
  wires of each (``make check-flat-timing``, on run 07's layout):

  ======  =====  ==============  =============
  corner  mode   setup WNS       hold WNS
  ======  =====  ==============  =============
  SS      func   +22.1 ps        +24.5 ps
  SS      shift  +189.3 ps       passes
  FF      func   +293.3 ps       +8.3 ps
  FF      shift  passes          +8.3 ps
  ======  =====  ==============  =============

* scan shift through every chain of both routed netlists at 5 ns
  (``make check-scan-shift``): one chain of 2,668 flops in the tile and nine
  at the top, each inverting exactly where its count of inverting stages is
  odd;
* the four-state reset simulation (``make check-reset``): no output bit is
  unknown after both resets at their minimum length.

None called for an RTL change. Two structure items of run 07 stand as
written and get entries with their reasons in the top's configuration:
``apb_paddr[1:0]`` and the write-data bits that CONTROL does not define are
unread by design.

The tile's one surviving control mutant (the clear of its valid pipeline)
needs no RTL change: the design and the draw stay as they are, and the
item is listed in ``signoff/pending``.

Coverage (90% of lines and branches) runs in CI from here on; it stands at
100% of 360 lines and 94 branches.
