====
Runs
====

One row a run that decided something. Timing is at the slow corner, with ideal
clocks before the clock tree; after routing it is read on extracted wires by
``make routed-gate``, and hold at the fast corner. Area is the placed standard-cell area. Each run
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
   P5     66fbee8             clock tree  -43.2      -1.04     met     not run     not run    not read      P5
                                  (T2)
   P6     66fbee8 and the     detailed    met after  0         met     not read    220        not read      P5
          bank changes        route       the tree
   P7     8a1064c             detailed    met after  0         met     5 edges     226        not read      P7
                              route       the tree
   P8     8a1064c             detailed    met,       0         fast    not read    0          not read      P7
                              route       extracted            not
                                                               read
   P12    8a1064c             detailed    -1.2,      -0.001    met     not read    0          not read      P7
                              route       extracted
   P13    4020fcf             GDS         met,       0         -1.2    not read    0          not read      P7
                                          extracted            (scan
                                                               input)
   S1     4020fcf, run P13    sign-off    met        0         -2.8    sign-off    sign-off   not read      S1
                                                               (scan   passed      passed
                                                               input)
   P14    9650cb1             GDS         met,       0         met     not read    0          not read      P7
                                          extracted
   P15    139b2b7             GDS         met,       0         met     not read    0          not read      P15
                                          extracted
   P16    0747cb1             GDS         met,       0         met     none        0          not read      P15
                                          extracted
   S2     0747cb1, run P16    sign-off    +22.5      0         +15.3   sign-off    sign-off   25,149        S2
                                                                       passed      passed
   P17    cb1ab82             GDS         met,       0         met     none        0          24,960        P17
                                          extracted
   S3     9a85d84, run P17    sign-off    +25.6      0         +7.4    sign-off    sign-off   24,960        S3
                                                                       passed      passed
   S4     e1f5157, run P17    sign-off,   +25.6      0         +7.4    sign-off    sign-off   24,960        S4
          (release 1.0)       release                                  passed      passed
   P18    a34adc7             GDS         +19.5,     0         +10.5   none        0          not read      P18
                                          extracted
   S5     12cf7df, run P18    sign-off,   +24.4      0         +15.0   sign-off    sign-off   25,175        S5
          (release 1.1)       release                                  passed      passed
   P19    372a3ad, RTL of     GDS         +21.7,     0         +6.0    none        0          not read      P19
          25ed37c (TSU-B)                 extracted
   P20    605bbba (TSU-B)     GDS         +21.7,     0         +18.5   none        0          not read      P19
                                          extracted
   S6     c8ac06f, run P19    sign-off    refused    not run   not     not run     not run    not read      S8
          (TSU-B)                                              run
   S7     605bbba, run P20    sign-off,   passed     passed    passed  sign-off    not run    not read      S8
          (TSU-B)             partial                                  passed
   S8     7c9a850, run P20    sign-off,   +26.2      0         +18.2   sign-off    sign-off   25,079        S8
          (TSU-B, release     release                                  passed      passed
          1.2)
   S9     6031371, run P20    gate-level  not run    not run   not     not run     not run    not read      S8
          (TSU-B)             only                             run
   P21    f718d08 (TSU-B)     GDS         +20.1,     0         +19.0   none        0          not read      P21
                                          extracted
   P22    8fe1f22 (TSU-B)     GDS         +20.0,     0         +15.3   none        0          not read      P22
                                          extracted
   S10    da64eeb, run P22    sign-off,   +25.7      0         +16.7   sign-off    sign-off   24,890        S10
          (TSU-B, 1.3)        release                                  passed      passed
   S11    0a898c2, run P22    release     +25.7      0         +16.7   sign-off    sign-off   24,890        S10
          (TSU-B, 1.3)        bars                                     passed      passed
   P23    9b4fd11 with a      GDS         +20.3,     0         +10.5   not read    0          not read      P23
          hold margin of 11               extracted
          ps (TSU-B, trial)
   P24    cfa976f (TSU-B)     GDS         +26.1,     0         +5.1    not read    0          not read      P23
                                          extracted
   P25    cfa976f with power  GDS         +5.7,      0         +5.1    not read    not read   not read      P23
          recovery (TSU-B,                extracted
          trial)
   P26    c0a7abe (TSU-B)     GDS         +26.2,     0         +5.1    24 tracks,  0          not read      P23
                                          extracted                    0 edges
                                                                       short
   P27    c0a7abe with an     GDS         +17.2,     0         +5.1    not read    not read   not read      P23
          LVT clock tree                  extracted
          (TSU-B, trial)
   S12    77abede, run P26    sign-off,   +32.2      0         +3.9    sign-off    sign-off   23,713        S12
          (TSU-B, 1.4)        release                                  passed      passed
   P28    8a98508 (block)     GDS         +24.9,     0         +12.4   not read    0          not read      P28
                                          extracted
   P29    8a98508 (TSU-B)     GDS         +14.0,     0         +10.1   not read    0          not read      P28
                                          extracted
   S13    329f50f, run P28    sign-off,   +23.2      0         +13.3   sign-off    sign-off   25,227        S13
          (block, 1.5)        release                                  passed      passed
   S14    b03fc26, run P29    sign-off,   +14.9      0         +8.3    sign-off    sign-off   24,064        S14
          (TSU-B, 1.5)        release                                  passed      passed
   S15    79210a5, run P29    release     +14.9      0         +8.3    sign-off    sign-off   24,064        S14
          (TSU-B, 1.5)        bars                                     passed      passed
   =====  ==================  ==========  =========  ========  ======  ==========  =========  ============  ==========

Runs R1 to R5 are searches on the cycle model of replay and scatter
(``model/replay_model.py``), which reproduces the bench's batches exactly.
Each gives the worst batch figure found for a replay scheme, in cycles,
against the specification's 620.

.. table:: Replay model runs

   =====  ========================================  =====  ===========  =========  ==========
   Run    Scheme                                    Alone  In sequence  Mutation   Record
   =====  ========================================  =====  ===========  =========  ==========
   R1     present (RTL of d463d61)                  671    750          753        R1
   R1     lowest first, 64 boxes                    650    671          699        R1
   R2     fewest queued first, 64 boxes             670    719          822        R2
   R2     sweep and rescue, 64 boxes                670    671          685        R2
   R2     starving banks first, 64 boxes            610    634          664        R2
   R3     reads during counting, 64 boxes           542    584          617        R3
   R3     own copy in every bank (outside the       542    563          563        R3
          requirements)
   R4     hand-off at counting, 64 boxes a batch    542    563          607        R4
          and bank (beyond the cell ceiling)
   R4     hand-off at counting, 48 boxes a batch    553    575          700        R4
   R4     hand-off at counting, lowest first, 40    576    597          614        R4
          boxes a batch
   R5     plan A: one four-box store a batch,       561    584          606 (six   R5
          starving first, 32 boxes                                       batches)
   R5     plan B: own copy in every bank, 20 boxes  542    563          564 (six   R5
          (Stolzite-TSU-B)                                               batches)
   =====  ========================================  =====  ===========  =========  ==========

