.. ---------------------------------------------------------------------------
.. mutants.rst  Surviving mutants and the tests that caught them
.. ---------------------------------------------------------------------------

====================
Surviving mutants
====================

1 First draw
============

The first mutant run on the complete bench caught 13 of 20 control mutants,
against 14 needed. The survivors were an ingress FIFO that accepts a write
when full, a status event that fires only once, and five in the window and
fetcher (fetch-buffer drain, slot release, bank tag enable).

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 362 s
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

2 Tests added
=============

No run was added. The axi_latency run gained an ingress overflow with
recovery and a second write and read error after a STATUS clear; the warp
run gained read beats spaced eight cycles apart at the shortest lead-in and a
base row that moves by two rows a line; the throughput run gained a frame
that reads state at the core rate; the write_stall run gained a second stall
after a clear. The next run caught all 20 control mutants and 27 of 30 of the
all-modules draw.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 306 s

3 Survivors
===========

Three all-modules mutants survive. A window bank's read register stuck
loading reloads the same word, because the SRAM's output changes only on a
read. The encoder loop's clock-gate enable stuck on changes loop registers
only in idle cycles, which are reloaded at every block end. Bit 3 of a
decoder subtraction stuck at 0 cannot change bit 10, the only bit compared.
By that reasoning none of them reaches a port; no test was found that shows one.
