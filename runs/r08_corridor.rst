r08: traffic across the corridor and at the centre
==================================================

Design review R9 moved the south-west lanes' edge messages to bits 48 to 63 of all three edge macros, so that no
64-bit path runs between the stacks. ``make corridor`` counts, at global placement before repair splits long
nets, the nets of the edge memory (macros, read registers and corridor registers) with pins on both sides of the
corridor. On the layout of commit ``68dc35b``:

.. code-block:: text

   corridor 834.9 to 1171.5 um
   edge-memory nets 1810
   edge-memory nets with pins on both sides of the corridor 4

The placer keeps the lanes close to the shift network in the corridor, so almost no edge-memory net spans it;
the four that do are the clock, two BIST read-back bits and one buffer net. At global route the usage is 24.7%
over all layers with no overflow, and the tightest spot is not at the centre but at the corner of ``u_post2``
where the south-west channel turns into the corridor (114% of what detailed routing can fill, 0.1% of the die
above 100%). That corner is what r09 widened.

The LLR generator's registers sit 350 um from the shift network's (the floorplan check allows 497 um, a quarter
of the core width), so no placement region was needed for design review R10.
