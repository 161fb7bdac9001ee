.. ----------------------------------------------------------------------------
.. index.rst    record of layout runs of erigeron_roi
.. ----------------------------------------------------------------------------

==========================
Erigeron-ROI layout runs
==========================

Each row is one run of the flow on the full design. Slack is at the slow
corner (setup) or the fast corner (hold), in ps, from the flow's own timer at
the stage reached, with the parasitics that stage estimates. Area is the
standard-cell area over the core, with the ten macros counted in the
utilization. A dash marks a figure that the stage does not give.

.. table:: Runs

   ==========  ===========  =========  ============  =========  ==========  ========  =====  ===============  ==================
   Run         Commit       Stage      WNS setup     TNS setup  WNS hold    Overflow  DRC    Cell area (um2)  Record
   ==========  ===========  =========  ============  =========  ==========  ========  =====  ===============  ==================
   place-1     f743d39      placement  -160.2        -7459      -14.5       -         -      12,783 (55%)     ``place_1.rst``
   place-2     693fd2d      placement  -4.5          -4.5       -14.7       -         -      12,592 (54%)     ``place_2.rst``
   cts-1       f8944ad      clock      -35.9         -326       -109.2      -         -      14,142 (59%)     ``cts_1.rst``
   cts-2       8b8ffa3      clock      -1.1          -2.7       +4.7        -         -      13,716 (57%)     ``cts_2.rst``
   grt-1       88dcebe      route      -48.6         -2830      -130.6      0         -      -                ``grt_1.rst``
   grt-2       8b8ffa3      global     -12.5         -36        -51.0       0         -      13,792 (58%)     ``grt_2.rst``
   place-3     acb1c59      placement  -76.9         -3569      -14.5       -         -      11,995 (54%)     ``place_3.rst``
   place-4     5471e3c      placement  -5.3          -93        -14.4       -         -      12,361 (54%)     ``place_4.rst``
   cts-3       5471e3c      clock      +0.1          0          +5.0        -         -      -                ``cts_3.rst``
   grt-3       5471e3c      global     +0.1          0          +5.0        0         -      -                ``grt_3.rst``
   route-1     5471e3c      route      -             -          -           -         0      -                ``route_1.rst``
   signoff-1   5471e3c      sign-off   +1.6          -          -11.6       -         0      13,183 (57%)     ``signoff_1.rst``
   cts-4       f8ff594      clock      +0.0          0          +5.0        -         -      -                ``cts_4.rst``
   grt-4       f8ff594      global     +0.0          0          +5.0        0         -      -                ``grt_4.rst``
   route-2     f8ff594      route      +6.7          0          -15.6       -         0      -                ``route_2.rst``
   eco-1       3d5fb13      ECO        +6.7          0          -15.6       -         0      -                ``eco_1.rst``
   signoff-2   d365695      sign-off   +6.7          -          -15.6       -         0      12,994 (57%)     ``signoff_2.rst``
   cts-5       5bc291c      clock      +0.0          0          -11.1       -         -      -                ``cts_5.rst``
   grt-5       5bc291c      global     +0.0          0          +5.0        0         -      -                ``grt_5.rst``
   eco-2       5bc291c      ECO trial  +6.7          0          -15.6       -         10063  -                ``eco_2.rst``
   route-3     5bc291c      route      +15.9         0          -14.1       -         0      -                ``route_3.rst``
   eco-3       d69aa66      ECO        +9.9          0          +2.9        -         0      -                ``eco_3.rst``
   signoff-3   e1d27e5      sign-off   +9.9          -          +2.9        -         0      13,082 (57%)     ``signoff_3.rst``
   power-1     e1d27e5      power      -             -          -           -         -      -                ``power_1.rst``
   cts-6       ef167a8      clock      +0.1          0          +5.0        -         -      -                ``cts_6.rst``
   grt-6       ef167a8      global     +0.0          0          +5.0        0         -      -                ``cts_6.rst``
   cts-7       278fde0      clock      +0.4          0          -10.5       -         -      -                ``cts_7.rst``
   grt-7       278fde0      global     +0.1          0          +5.0        0         -      -                ``cts_7.rst``
   eco-4       ec1b1d9      ECO trial  -             -          -           -         212    -                ``eco_4.rst``
   route-4     5426545      route      -17.4         -          -5.1        -         0      -                ``route_4.rst``
   eco-5       196c888      ECO        -3.9          -          +4.9        -         0      -                ``route_4.rst``
   cts-8       433af6c      clock      +10.1         0          -28.6       -         -      -                ``cts_8.rst``
   grt-8       433af6c      global     +10.0         0          +9.8        0         -      -                ``cts_8.rst``
   cts-9       80157a0      clock      +10.3         0          -24.3       -         -      -                ``cts_8.rst``
   grt-9       80157a0      global     +10.3         0          +12.0       0         -      -                ``cts_8.rst``
   signoff-5   7a980d4      route      -24.6         -          -9.2        -         0      -                ``signoff_5.rst``
   signoff-6   2f3c215      sign-off   +0.9          -          +6.4        -         0      -                ``signoff_6.rst``
   signoff-4   196c888      sign-off   -3.9          -          +4.9        -         0      13,225 (57%)     ``signoff_4.rst``
   signoff-7   b046967      clock      +10.2         0          -37.3       -         -      -                ``signoff_7.rst``
   signoff-7   b046967      global     +11.1         0          +12.0       0         -      -                ``signoff_7.rst``
   signoff-7   b046967      route      -30.8         -          -9.2        -         0      -                ``signoff_7.rst``
   signoff-7   b046967      sign-off   +5.1          -          +6.4        -         0      13,161           ``signoff_7.rst``
   signoff-8   efcd400      clock      -1.9          -1.9       -55.2       -         -      -                ``signoff_8.rst``
   signoff-8   efcd400      global     +0.4          0          +12.0       0         -      -                ``signoff_8.rst``
   signoff-8   efcd400      route      -69.0         -          -49.7       -         0      -                ``signoff_8.rst``
   signoff-9   f9ccecb      clock      -34.2         -121       -3.0        -         -      -                ``signoff_9.rst``
   signoff-9   f9ccecb      global     -19.4         -50        +6.3        0         -      18,365 (54%)     ``signoff_9.rst``
   signoff-9   f9ccecb      route      -107.8        -          -4.7        -         0      -                ``signoff_9.rst``
   signoff-9   833845d      sign-off   -66.4         -718       -21.1       -         0      13,372           ``signoff_9.rst``
   signoff-10  ff2c884      clock      +2.9          0          -44.3       -         -      -                ``signoff_10.rst``
   signoff-10  ff2c884      global     +10.0         0          +2.2        0         -      18,215 (54%)     ``signoff_10.rst``
   signoff-10  9d56fc0      sign-off   -15.2         -158       -           -         -      -                ``signoff_10.rst``
   signoff-11  ef2b4e6      clock      -6.9          -7         -19.6       -         -      -                ``signoff_11.rst``
   signoff-11  ef2b4e6      global     -13.1         -17        +12.0       0         -      18,215 (54%)     ``signoff_11.rst``
   signoff-11  ef2b4e6      route      -25.3         -          -6.0        -         0      -                ``signoff_11.rst``
   signoff-11  d5f5694      ECO        -8.4          -10        -0.3        -         481    -                ``signoff_11.rst``
   signoff-12  ef2b4e6      global     -13.1         -17        +12.0       0         -      18,215 (54%)     ``signoff_12.rst``
   signoff-12  ef2b4e6      route      -25.3         -          -6.0        -         0      -                ``signoff_12.rst``
   signoff-13  ef2b4e6      global     -13.1         -17        +12.0       0         -      18,215 (54%)     ``signoff_13.rst``
   signoff-13  ef2b4e6      route      -25.3         -          -6.0        -         0      -                ``signoff_13.rst``
   signoff-13  8ee5d51      ECO        -13.2         -13        +5.0        -         0      -                ``signoff_13.rst``
   ==========  ===========  =========  ============  =========  ==========  ========  =====  ===============  ==================
