Ambleside-FEC
=============

Ambleside-FEC is the photon-counting demapper and layered LDPC decoder of the optical ground-station receiver,
hardened as one flat macro on IHP SG13G2 at 120 MHz, and as a 140 MHz grade with the same outline and pins. It
decodes one codeword of 1,536 slots every 12,288 cycles and sends the 512 information bits exactly 12,160 cycles
after the codeword's last slot.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   implementation
   design_review
   release_1.0
   release_1.1
   release_1.2
   release_1.3
   release_1.4
   release_1.5
   release_1.6
   release_2.0
   release_2.1
