r10: freeze sign-off, input port buffers
========================================

The first sign-off of the frozen RTL (``make signoff`` at commit ``30fdcec``, stopped once the result was clear)
failed one electrical item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: bist_men, rst_n

The placement stage buffered only the outputs, and repair had happened to buffer every input before. With the
second reset synchronizer ``rst_n`` drives fewer loads, and no repair buffer was added on it or on ``bist_men``.
Every input port now gets a buffer of its own as well (``buffer_ports -inputs -outputs``).

The new buffers moved the placement a little, and global routing again left one vertical gcell edge over capacity
at the north-east corner of ``u_post2`` (23 wires for 22 tracks; history read data, BIST address and scheduler
nets running north along the stack). Metal2's routing reserve went from 0.35 to 0.30, which the detailed router
fills without violations:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup (slow)
     - Hold (fast)
     - DRC
   * - inputs buffered, Metal2 0.35
     - 1 edge
     - 
     - 
     - 
   * - inputs buffered, Metal2 0.30
     - 0
     - +0.264 ns
     - +0.100 ns
     - 0

The worst setup path is now ``rst_n`` through its input buffer and the reset bypass to the lanes' clear pins,
bounded by the 4.0 ns maximum delay of the reset constraint. The flow's constraints leave ``scan_mode`` free, so
they time that path in every mode; sign-off times it only in scan shift.
