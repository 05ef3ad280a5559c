.. ---------------------------------------------------------------------------
.. README.rst  Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

====
Runs
====

1 Table of runs
===============

Each run that decided something is listed below, with a record of its own.
Slacks are at SS with 5% derates and the macros' 10%, from the flow's own
timer unless the stage is sign-off. Cells exclude taps.

.. table:: Runs

   ====  ==================  ===========  ===========  =========  ========  ========  =====  =========  ==========================
   Run   Stage reached       WNS (ps)     TNS (ns)     Hold (ps)  Overflow  DRC       Cells  Core um2   Record
   ====  ==================  ===========  ===========  =========  ========  ========  =====  =========  ==========================
   P1    placement, L = 8    +42          0            not run    not run   not run   37040  31,447     First synthesis and L
   P2    placement, L = 16   +18          0            not run    not run   not run   48455  34,292     First synthesis and L
   S1    sign-off, GDS       +33          0            -108 (2)   0         0         57270  34,292     First routed layout
   S2    routed, timing      +32          0            +7         0         0         58265  34,292     First routed layout
   S3    sign-off PASS       +34          0            +7         0         0         58240  34,292     FIFO grid and sign-off
   ====  ==================  ===========  ===========  =========  ========  ========  =====  =========  ==========================


(2) Shift mode; the functional modes held +3 ps.
