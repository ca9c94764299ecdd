r50: releases 1.5 and 1.6 rebuilt from release 1.6's commit
===========================================================

The sources on main hold status bit 13 since ``193b6d9`` and no longer carry the ECO, so releases 1.5 and 1.6
must rebuild from release 1.6's commit. This run did that once, in a worktree of ``6527d71`` with ``build`` linked
to an empty folder, with the commit's own thread count of 8:

.. code-block:: text

   git worktree add /work/r16 6527d71
   ln -s /var/cache/ambleside/r16b /work/r16/build
   cd /work/r16 && make eco > /var/cache/ambleside/r16_make_eco.log 2>&1

``make eco`` built release 1.4's base of the 120 MHz macro and then of the grade, checked each base's final DEF
against ``signoff/base_def.sha256``, and ran the ``phase_limit`` step, the spacing step, the Metal2 mending and
the net, mask and density checks on each.

.. code-block:: text

   eco-base-check: build/final/ambleside_fec.def is the released 9bdd5ab8b61ad33fbc83be953238af845d48187d45dbf7d80ca1bff117674a5f
   build/eco/phase_limit/ambleside_fec.def: OK
   eco: 67 nets spaced, 1 at 0.95 of their curve or more after it
   net_check: pass, only the change's nets, the spaced nets and the widened tapers changed
   mask_check: 9 masks changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   metal_windows: 75 windows, lowest Metal3 26.483% at (800, 400), 0 under 25.3%, 0 under 25.0%
   eco-base-check: build/grade_140/final/ambleside_fec.def is the released 36ba443076d8f68a7346d569f546e850f44d3fe4464c4f8b65b6bfbae9104db8
   build/grade_140/eco/phase_limit/ambleside_fec.def: OK
   eco: 72 nets spaced, 0 at 0.95 of their curve or more after it
   net_check: pass, only the change's nets, the spaced nets and the widened tapers changed
   mask_check: 9 masks changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   metal_windows: 75 windows, lowest Metal3 26.055% at (800, 400), 0 under 25.3%, 0 under 25.0%

.. list-table:: DEFs of the rebuild against the releases (SHA-256)
   :header-rows: 1
   :widths: 36 32 32

   * - File
     - Rebuild
     - Release
   * - 120 MHz base, ``final/ambleside_fec.def``
     - 9bdd5ab8...4a5f
     - 1.4, the same
   * - 120 MHz, ``eco/phase_limit/ambleside_fec.def``
     - 35124b7e...6b8b
     - 1.5, the same
   * - 120 MHz, ``eco/final/ambleside_fec.def``
     - 4a319381...55cb
     - 1.6, the same
   * - 140 MHz base, ``grade_140/final/ambleside_fec.def``
     - 36ba4430...4db8
     - 1.4, the same
   * - 140 MHz, ``grade_140/eco/phase_limit/ambleside_fec.def``
     - 29f1d44d...f3e
     - 1.5, the same
   * - 140 MHz, ``grade_140/eco/final/ambleside_fec.def``
     - 8a49e21d...0e6d
     - 1.6, the same

Every DEF is equal to its release, byte for byte. The GDS files are not: the rebuild's ECO GDS hash to
da6f0a8d...f469 (120 MHz) and 23480673...0294 (140 MHz), against release 1.6's 51b01bec...2307 and
0c083c5d...ba. Each GDS carries the date it was written in its library and structure headers (2026-12-21
13:57:43 in the 120 MHz ECO GDS), so no rebuild can give a released GDS hash. The mask check compares the
shapes, and it passed against the rebuilt base with the same nine masks as release 1.6. The released GDS files
themselves were not at hand to compare shape by shape.

``make eco`` ended with exit status 0 after 47 min 24 s of wall time (72 min of processor time), on a machine
shared with other layout and simulation runs. It needs no file outside the worktree and the installed tools.

Not run: the ECO sign-off configurations (``make eco-signoff-run``) and the project's checks of release 1.6's
sign-off (``make eco-signoff-scripts``), which run e07 made on the same DEFs.
