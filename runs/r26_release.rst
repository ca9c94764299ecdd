r26 and r27: release 1.1 at commit f762f34
==========================================

r26 is ``make signoff`` at commit ``f762f34``, the release commit, from a clean clone beside the locked limits. It
rebuilt both grades from nothing and ran the sign-off command on the two side by side, 7 threads each, then the
project's checks on each grade. Both configurations gave SIGNOFF PASS, now with the record check comparing the
figures of r25, and every project check passed, in 39 minutes 2 seconds.

.. code-block:: text

   ambleside_fec: PASS  slack        39 of 39 items passed, 186 s
   ambleside_fec: PASS  drc          3 of 3 items passed, 2003 s
   ambleside_fec: PASS  record       18 of 18 items passed, 0 s
   ambleside_fec: SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   ambleside_fec_140: PASS  frozen       3 of 3 items passed, 306 s
   ambleside_fec_140: PASS  drc          3 of 3 items passed, 2078 s
   ambleside_fec_140: PASS  record       18 of 18 items passed, 0 s
   ambleside_fec_140: SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults
   signoff: the sign-off command and every project check passed for grades 120 140

The final DEFs are the files of r25: SHA-256 ``da2ce0d0…1027`` for the 120 MHz macro, which is also the layout of
release 1.0, and ``5ed394fa…4a3f`` for the 140 MHz grade. Every figure is therefore that of r25, and ``make
path_report`` again gave +1.194 and +0.226 ns of setup slack with the fill counted.

r27 ran the sign-off command's release bars on the build of r26, both configurations side by side:

.. code-block:: text

   ambleside_fec: PASS  drc          3 of 3 items passed, 884 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   ambleside_fec: SIGNOFF PASS ambleside_fec: 31 passed; not applicable: frozen, levels, faults
   ambleside_fec_140: PASS  drc          3 of 3 items passed, 931 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   ambleside_fec_140: SIGNOFF PASS ambleside_fec_140: 32 passed; not applicable: levels, faults

Both passed in 16 minutes. At a release the command leaves the kit's extra DRC rules out for a design of over
10,000 cells, and those rules passed on the same layouts in r25 and r26.

Commits after ``f762f34`` add these records and name the release commit in the documents, and change no stage's
result.
