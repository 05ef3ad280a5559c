.. ---------------------------------------------------------------------------
.. scan_chains.rst  Scan chain lengths and their allotment
.. ---------------------------------------------------------------------------

===================================
Scan chains (runs S3 and S4)
===================================

Shift time follows the longest chain. In run S3 the 16 chains were allotted
as the plan drew them, 14 to the core, one to the pixel domain and one to
the ring, and the pixel chain held 976 registers against a mean of 776, 26%
over it. From run S4 the chains are allotted by register count: 13 to the
core (10,599 registers), two to the pixel domain (976) and one to the ring
(844). No chain crosses a domain, so the ring's 844 registers set the
longest chain, 8.7% over the mean. Twelve core chains would have left 883
(13.8% over); 14 core chains with two pixel chains would have left none for
the ring. The ports stay ``scan_in[15:0]`` and ``scan_out[15:0]``: bits 0 to
12 serve the core, 13 and 14 the pixel domain and 15 the ring.

The chains are stitched by location after global placement, and again in
the clock-tree stage, leaf by leaf, with the same allotment and cut (see the
hold record of the same runs). The lengths below are those of the final
layout of run S4 (``scan_chains.txt`` of the build), which the scan shift
simulation flushes.

.. table:: Chain lengths, run S4

   =====  ======  =========
   Chain  Domain  Registers
   =====  ======  =========
   0      core          816
   1      core          816
   2      core          816
   3      core          816
   4      core          815
   5      core          816
   6      core          816
   7      core          816
   8      core          815
   9      core          816
   10     core          816
   11     core          816
   12     core          815
   13     pixel         488
   14     pixel         488
   15     ring          844
   =====  ======  =========

.. table:: Longest chain against the mean

   ======  =======  =====  =======  ==============
   Run     Chains   Mean   Longest  Over the mean
   ======  =======  =====  =======  ==============
   S3      14/1/1   776.6  976      25.7%
   S4      13/2/1   776.6  844      8.7%
   ======  =======  =====  =======  ==============

The floorplan check (``make check-floorplan``) holds the longest chain to 10%
over the mean, each domain's chains to 10% of their own mean, and a
synchronizer's stages together; its failing case breaks one synchronizer
pair on a chain.
