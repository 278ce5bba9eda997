APB transfer after presetn
==========================

The bench runs ``apb_reset`` and ``min_resets`` start an APB access in the
first pclk cycle after ``presetn`` rises. With the first top RTL they failed:

.. code-block:: text

   ERROR at 13037.3 ns (core cycle 13037): APB write of 0x00c hangs:
   no apb_pready in 400 pclk cycles

Diagnosis
---------

The pclk side took up a transfer only in its setup phase. Because the reset
synchroniser holds the pclk side in reset for two cycles after ``presetn``
rises, the setup phase of that first transfer fell inside the internal reset,
and the access phase alone was not taken up.

Fix
---

A transfer is now also taken up in its access phase when the pclk side is
neither busy nor answering. No transfer is taken twice, because after an
answered transfer the bus is always in its idle or setup phase. Both runs pass
from commit c872f2d on, and the whole bench passes at both levels.
