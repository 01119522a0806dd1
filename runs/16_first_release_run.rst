First release run
=================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit 86b8555
with an empty build folder (4 threads, 83 minutes). The commit has the M9
straps of run 15 and the handshake's exceptions split by direction.

The tile's release run passes. The top's fails on the record check alone, and
every own check passes:

.. code-block:: text

   SIGNOFF PASS nlpt_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  exceptions   3 of 3 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  drc          3 of 3 items passed, 3613 s
   FAIL  record       15 of 17 items passed, 0 s
         fail excepted_endpoints: 756, recorded as 760 (within 0.02)
         fail exceptions: 22, recorded as 18 (within 0.02)
   SIGNOFF FAIL nlpt (not signed off): 31 passed; failed: record; not applicable: frozen, antenna

Cause
-----

Until commit 249c726 each mode's constraints bounded the configuration
handshake with one ``set_max_delay`` and one ``set_false_path -hold`` from
both toggles (``u_apb_regs.req`` on ``pclk``, ``u_config_sync.req_seen`` on
``clk``) to both first synchronizer stages. The exceptions check of runs 13
and 14 noted those lines as false paths inside one clock that the command
does not prove. The cross product did hold one real path inside a clock: the
scan chain of ``pclk`` runs from ``u_apb_regs.req`` to the scan input of
``u_apb_regs.u_ack_sync.meta``, a shift path, which the exception took out of
hold timing and bounded by 952 ps. Each direction now has its own pair of
statements, so the sign-off run has four more exceptions and four fewer
excepted endpoints, and that shift path is timed as any other. An OpenSTA
query on the routed top at FF in shift mode gives it a hold slack of
+26.4 ps. The sign-off slack figures did not move (setup +49.8 ps at SS, hold
+9.7 ps at FF), and the exceptions check now passes with no note.

Fix
---

The two figures were recorded again with ``signoff run signoff/nlpt.toml
--only exceptions --record`` on the layout of this run (commit 20a28fe), and
the release run was repeated (run 17).

Figures of this run
-------------------

==============================  ==================  ==================
figure                          run 14              this run
==============================  ==================  ==================
top setup, SS                   +49.8 ps            +49.8 ps
top hold, FF                    +9.7 ps             +9.7 ps
top IR drop, VDD / VSS          1.57% / 1.80%       1.58% / 1.80%
top power                       298.9 mW            298.9 mW
exceptions, excepted endpoints  18, 760             22, 756
==============================  ==================  ==================
