====
Runs
====

One row a run that decided something. Timing is at the slow corner, with ideal
clocks before the clock tree. Area is the placed standard-cell area. Each run
has a record in this folder. Hold at placement is counted with ideal clocks and
is not a figure of that stage.

.. table:: Runs

   =====  ==================  ==========  =========  ========  ======  ==========  =========  ============  ==========
   Run    Commit              Stage       WNS (ps)   TNS (ns)  Hold    Overflow    DRC        Area (um2)    Record
   =====  ==================  ==========  =========  ========  ======  ==========  =========  ============  ==========
   P1     before first RTL    placement   -213.7     -96.6     110     not run     not run    not measured  P1
          commit                                               misses
   P2     0cc0eca             placement   -66.1      -1.34     not     not run     not run    not measured  P2
                                                               read
   P3     7f846d0             placement   -42.1      -0.91     110     not run     not run    24,841        P3
                                                               misses
   P4     f788b69             placement   -14.8      -0.03     18      not run     not run    25,098        P4
                                                               misses
   =====  ==================  ==========  =========  ========  ======  ==========  =========  ============  ==========
