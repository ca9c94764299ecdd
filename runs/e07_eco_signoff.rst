e07 and e08: release 1.6 signed off on both grades, and its release bars
=====================================================================

Run e07 made and signed off release 1.6's ECO layouts in two clean clones of main, one a grade, side by side.
Each clone built release 1.4's base from the sources at 8 threads (``make GRADE=120 gds views``, and in the
grade's clone ``make GRADE=140 gds views`` after it), which the ECO stage found equal to the released hashes. A
first ECO build and sign-off at commit ``43a0aab`` passed at 120 MHz and lost the grade's run to the machine's
memory. The independent reading of that change (design review D1 to D14) came in meanwhile, so both clones were
brought to commit ``e5c0ff4``, the ECO was built again (``make eco-grade eco-views``, the bases kept), and
``make eco-signoff-run SIGNOFF_FLAGS=--record`` ran at 5 threads. Commit ``6527d71``, which names the 120 MHz
shift-mode bound open and changes nothing that the layouts are built from, was in both clones before ``make
eco-signoff-scripts``.

.. code-block:: text

   eco-base-check: build/final/ambleside_fec.def is the released 9bdd5ab8b61ad33fbc83be953238af845d48187d45dbf7d80ca1bff117674a5f
   eco: 67 nets spaced, 1 at 0.95 of their curve or more after it
   metal mend: Metal2 (800, 400) to (1600, 1200) at 24.951%, 27991 fill shapes taken off
   net_check: pass, only the change's nets, the spaced nets and the widened tapers changed
   mask_check: 9 masks changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   SIGNOFF PASS ambleside_fec_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS ambleside_fec_140_eco: 31 passed; not applicable: levels, faults, record

Each sign-off took about 50 minutes. The project's checks on the ECO layouts ended as follows.

.. code-block:: text

   crosstalk: OPEN, every miss is of a kind named open: setup-shift
     setup slack -0.001 ns in shift mode at the slow corner, 2 endpoints
   signoff: ambleside_fec_eco open, listed in tb/pending: ties crosstalk em
   signoff: ambleside_fec_140_eco open, listed in tb/pending: ties em
   metal_windows: 75 windows, lowest Metal3 26.483% at (800, 400), 0 under 25.3%, 0 under 25.0%
   metal_windows: 75 windows, lowest Metal3 26.055% at (800, 400), 0 under 25.3%, 0 under 25.0%

Footprint, clock report, spares, the net, mask and density checks passed on both grades, and the mask check failed
its moved cell and its boxes on PLDD and isoNWell as it must. ``make crosstalk`` found no noise victim in either
grade, in either mode, at either corner. At 120 MHz its shift-mode bound on the recovery from ``rst_n`` ended at
-0.001 ns (run e06 gives the cause), which ``tb/pending`` lists. ``make ties`` ended open on the same 1,025 and 1,026
tied SRAM inputs as the base, and ``make em`` on 13 and 25 clock nets over the RMS stand-in.

.. list-table:: Sign-off figures, release 1.6 (e07) against release 1.5 (e04)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz
     - 140 MHz
   * - Setup, functional, slow / typical / fast
     - +1.609 / +2.703 / +3.113 ns (the same)
     - +0.384 / +2.109 / +2.314 ns (+0.383 / +2.109 / +2.314)
   * - Setup, scan shift, slow
     - +0.336 ns (+0.337)
     - +0.336 ns (+0.338)
   * - Hold, fast
     - +0.116 ns (the same)
     - +0.102 ns (+0.103)
   * - Nets routed again against the base (sign-off's count)
     - 173 (20)
     - 171 (20)
   * - Wire length
     - 3,506,046 um (3,503,380)
     - 3,590,882 um (3,586,160)
   * - Power, IR drop
     - 29.79 mW, 0.055%
     - 35.21 mW, 0.066%
   * - Clock nets over the RMS stand-in, fast (slow)
     - 13 (0), up to 159% (20, 158%)
     - 25 (2), up to 228% (29, 227%)
   * - Register skew slow / fast
     - 0.152 / 0.050 ns (the same)
     - 0.137 / 0.044 ns (the same)

The record check leaves ECO configurations out, and ``--record`` wrote the figures into ``runs/signoff.csv``.
The merged work on main after the release (the tie and clock settings of runs r42 and r43, all off) rebuilt both
bases to the released hashes and both ECO layouts to the DEFs below.

.. list-table:: Final files (SHA-256)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - 120 MHz, ``eco/final/ambleside_fec.def``
     - 4a319381109d739d25899bb26a59cc82b7bb7fae489a43eb805d9caacf2655cb
   * - 120 MHz, ``eco/final/ambleside_fec.gds``
     - 51b01bec9745fdfa912ca239ca04fed50db150619418958f95a1e4b8231e2307
   * - 140 MHz, ``grade_140/eco/final/ambleside_fec.def``
     - 8a49e21d03cca9094e4ba20db53e7928b40cb3db8df3328f913bd457b0a30e6d
   * - 140 MHz, ``grade_140/eco/final/ambleside_fec.gds``
     - 0c083c5dbbf83192b5a3072ed647b4a94b0d294a19a050e0a855e341c2983cba

Run e08 is the sign-off command with ``--release`` on both ECO builds of e07, with output folders of their own,
at 5 threads each.

.. code-block:: text

   SIGNOFF PASS ambleside_fec_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ambleside_fec_140_eco: 32 passed; not applicable: levels, faults

Each took about 21 minutes.

Not run: the density deck of the kit (``make eco-density`` measures the windows as it places them), the kit's DRC
with its extra rules beyond the sign-off's own, and ``make signoff`` as one command from a new checkout.
