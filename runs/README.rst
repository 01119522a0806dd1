Runs
====

Each run that decided something has a record in this folder. Slacks are at
SS for setup and at FF for hold unless the stage had ideal clocks, area is
the die's. Overflow is global routing's, DRC the router's violations, or the
sign-off deck's markers in rules that stock blocks do not break.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
   * - 01
     - nlpt_tile
     - f7b6bf0
     - synthesis, N = 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,127 (cells)
   * - 02
     - nlpt_tile
     - 980787a
     - detailed placement
     - +18.5
     - 0
     - -13.0 (ideal)
     - 0 (trial)
     - n/a
     - 4,493
   * - 03
     - nlpt
     - 9b510d3
     - detailed placement
     - +55.2
     - 0
     - n/a
     - n/a
     - n/a
     - 104,426
   * - 04
     - nlpt_tile
     - 1fd8c29
     - routed, GDS
     - +2.2
     - 0
     - +4.3
     - 0
     - 0
     - 4,455
   * - 05
     - nlpt_tile
     - 0d84da1
     - whole sign-off, OPEN
     - +11.5
     - 0
     - +6.7
     - 0
     - 0
     - 4,455
   * - 06
     - nlpt
     - 46b7298
     - routed, GDS
     - +62.3
     - 0
     - +8.3
     - 0
     - 0
     - 109,253
   * - 07
     - nlpt
     - 9765eb5
     - whole sign-off, FAIL
     - pass
     - 0
     - pass
     - 0
     - 642
     - 109,253
   * - 09
     - nlpt
     - e99badb
     - whole sign-off, FAIL
     - +64.6
     - 0
     - +8.4
     - 0
     - 0
     - 108,531
   * - 10
     - nlpt
     - dec6baa
     - power and IR check (filled mesh)
     - +35.8
     - 0
     - +8.7
     - 1
     - 0
     - 108,531
   * - 11
     - two nlpt
     - dec6baa
     - abutment DRC and neighbour-power timing
     - +343.8
     - n/a
     - +188.3
     - n/a
     - 0 new
     - n/a
   * - 12
     - nlpt
     - dec6baa
     - SS, TT and FF models against the flat macro
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13
     - nlpt_tile
     - 5d5fde5
     - whole sign-off, PASS
     - +10.8
     - 0
     - +9.9
     - 0
     - 0
     - 4,455
   * - 13
     - nlpt
     - 5d5fde5
     - whole sign-off, PASS
     - +36.0
     - 0
     - +8.3
     - 1
     - 0
     - 108,531
   * - 14
     - nlpt_tile
     - 377db09
     - make signoff, clean checkout, PASS
     - +10.8
     - 0
     - +9.9
     - 0
     - 0
     - 4,455
   * - 14
     - nlpt
     - 377db09
     - make signoff, clean checkout, PASS
     - +49.8
     - 0
     - +9.7
     - 1
     - 0
     - 108,531
   * - 15
     - two nlpt
     - 86b8555
     - M9 straps to the edges; abutment DRC, straps and neighbour-power timing
     - +312.7
     - n/a
     - +173.1
     - n/a
     - 0 new
     - n/a
   * - 16
     - nlpt_tile
     - 86b8555
     - make signoff --release, clean checkout, PASS
     - +10.8
     - 0
     - +9.9
     - 0
     - 0
     - 4,455
   * - 16
     - nlpt
     - 86b8555
     - make signoff --release, clean checkout, FAIL (record)
     - +49.8
     - 0
     - +9.7
     - 1
     - 0
     - 108,531
   * - 17
     - nlpt_tile
     - 20a28fe
     - make signoff --release, clean checkout, PASS (release 1.0)
     - +10.8
     - 0
     - +9.9
     - 0
     - 0
     - 4,455
   * - 17
     - nlpt
     - 20a28fe
     - make signoff --release, clean checkout, PASS (release 1.0)
     - +49.8
     - 0
     - +9.7
     - 1
     - 0
     - 108,531
   * - 18
     - both
     - 20a28fe
     - buffer census of release 1.0's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 19
     - nlpt_tile
     - 8e0a476
     - whole sign-off run on the working build, PASS
     - +2.5
     - 0
     - +11.9
     - 0
     - 0
     - 4,455
   * - 19
     - nlpt
     - 8e0a476
     - routed, sign-off placement, slack, power, routing, goals
     - +45.3
     - 0
     - +9.5
     - 0
     - 0
     - 108,531
   * - 20
     - nlpt_tile
     - 2d8a335
     - make signoff --release, clean checkout, PASS (release 1.1)
     - +2.5
     - 0
     - +11.9
     - 0
     - 0
     - 4,455
   * - 20
     - nlpt
     - 2d8a335
     - make signoff --release, clean checkout, PASS (release 1.1)
     - +45.3
     - 0
     - +9.5
     - 0
     - 0
     - 108,531
   * - 21
     - nlpt_tile
     - 20a28fe, 2d8a335
     - rebuilt releases 1.0 and 1.1, sign-off slack only
     - +10.8, +2.5
     - 0
     - +9.9, +11.9
     - 0
     - n/a
     - 4,455
   * - 22
     - nlpt
     - a528cf8
     - TAP write ECO on release 1.1's routed top, sign-off subsets
     - +13.2
     - 0
     - +9.5
     - 0
     - 0
     - 108,531
   * - 23
     - nlpt_tile
     - 3f5065e
     - make signoff --release, clean checkout, PASS (release 1.2)
     - +2.5
     - 0
     - +11.9
     - 0
     - 0
     - 4,455
   * - 23
     - nlpt
     - 3f5065e
     - make signoff --release, clean checkout, PASS (release 1.2)
     - +13.2
     - 0
     - +9.5
     - 0
     - 0
     - 108,531
   * - 24
     - nlpt_tile
     - c137b6d
     - both levels from synthesis with spares and the reference on wires, sign-off (working build)
     - +8.5
     - 0
     - +12.7
     - 0
     - 0
     - 4,455
   * - 24
     - nlpt
     - c137b6d
     - both levels from synthesis with spares and the reference on wires, sign-off (working build)
     - +44.7
     - 0
     - +10.6
     - 0
     - 0
     - 108,531
   * - 25
     - nlpt_tile
     - 7bc80e9
     - make signoff --release, clean checkout, PASS (release 1.3)
     - +8.5
     - 0
     - +12.7
     - 0
     - 0
     - 4,455
   * - 25
     - nlpt
     - 7bc80e9
     - make signoff --release, clean checkout, PASS (release 1.3)
     - +44.7
     - 0
     - +10.6
     - 0
     - 0
     - 108,531
   * - 26
     - nlpt_eco
     - df7f128
     - the long-tap freeze on release 1.3's spares, routed and signed off (working build)
     - +44.7
     - 0
     - +10.6
     - 0
     - 0
     - 108,531
   * - 27
     - nlpt_tile
     - 1dca118
     - make signoff --release, clean checkout, PASS (release 1.4)
     - +8.5
     - 0
     - +12.7
     - 0
     - 0
     - 4,455
   * - 27
     - nlpt_eco
     - 1dca118
     - make signoff --release, clean checkout, PASS (release 1.4)
     - +44.7
     - 0
     - +10.6
     - 0
     - 0
     - 108,531
   * - 28
     - nlpt
     - 782bb4a
     - signoff, freeze_long in the RTL, spares by kind (1.92%)
     - +48.4
     - 0
     - +9.4
     - 0
     - 0
     - 108,531
   * - 29
     - nlpt_tile
     - d7e1da1
     - make signoff --release, clean checkout, PASS (release 1.5)
     - +8.5
     - 0
     - +12.7
     - 0
     - 0
     - 4,455
   * - 29
     - nlpt
     - d7e1da1
     - make signoff --release, clean checkout, PASS (release 1.5)
     - +48.4
     - 0
     - +9.4
     - 0
     - 0
     - 108,531
