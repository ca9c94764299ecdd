r31: both grades signed off with spares and the crosstalk fixes, figures recorded
=================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from clean clones of commit ``f100f22``, one clone for each grade so
that both could record side by side (``SIGNOFF_GRADES=120`` and ``140``, 6 threads each; the grade's clone also
built the 120 MHz macro and its views first, since its ``frozen`` start and its abstract's comparison need
them). The flow ran at the default 8 threads, and both final DEFs equal those of a working build at the same
commit and thread count (316a179f...f9a4 and b69f6bae...f90a).

.. code-block:: text

   SIGNOFF PASS ambleside_fec: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS ambleside_fec_140: 31 passed; not applicable: levels, faults, record
   signoff: ambleside_fec open, listed in tb/pending: crosstalk em
   signoff: ambleside_fec failed: clock_report scan-final

The sign-off command passed every check on both grades, DRC with the extra rules (0 markers), LVS, equivalence,
the gate-level bench and the grade's ``frozen`` pins, pin order and outline. Of the project's checks, footprint,
spares, the floorplan and scan check, the four-state reset runs, the shift-network report, ``path_report`` and
the lane report passed on both grades, and crosstalk and EM ended open, as ``tb/pending`` lists them. Two
checks failed on both grades, each on the spare flops:

.. code-block:: text

   slow_registers         FAIL 78 of 6075 registers have no clock arrival
   trace: scan input of spare_14_flop_0 comes from cell spare_14_tielow_2 (sg13g2_tielo.L_LO)
   SCAN FAIL: the chains of build/final/ambleside_fec.v could not be traced

A spare flop's clock and scan inputs are tied until a change takes it, so the clock report and the chain trace
now leave cells named ``spare_*`` out (commit ``21ceed1``). Run on the same builds, the clock report passed
(register skew 0.067 ns at the fast corner over 5,997 registers at 120 MHz) and the scan shift passed on both
final netlists (chains of 749 and 750 flops). Neither check is an input of a layout stage, so the layouts and the
recorded figures stand.

.. list-table:: Figures recorded (ns, um2, mW)
   :header-rows: 1

   * - Figure
     - 120 MHz, r26
     - 120 MHz, r31
     - 140 MHz, r26
     - 140 MHz, r31
   * - Setup, worst of both modes, slow
     - +0.418
     - +0.388
     - +0.228
     - +0.307
   * - Hold, fast
     - +0.091
     - +0.114
     - +0.080
     - +0.106
   * - Cell area
     - 733,007
     - 843,789
     - 732,981
     - 868,372
   * - Power, sustained workload
     - 28.6
     - 28.8
     - 33.1
     - 34.0
   * - Wire length (m)
     - 3.48
     - 3.56
     - 3.52
     - 3.60

The area grew by 15% and 18%: the spare modules (16,700 um2 at 120 MHz), the strong drivers on long runs, the
sized reset distribution and the hold buffers of the repair against the crosstalk bound (1,481 at 120 MHz). The
worst setup path of both grades is now the reset's 4.0 ns bound in the scan shift mode at 120 MHz, and a read of
the history macro into its register at 140 MHz. The figures of the project's checks are in the README and the
implementation and integration notes. Not run here: the release bars, which r33 runs on the release commit's
builds.
