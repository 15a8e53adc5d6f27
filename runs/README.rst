.. ---------------------------------------------------------------------------
.. README.rst : table of layout runs
.. ---------------------------------------------------------------------------

======
Runs
======

Each run below went through the layout flow with 4 or 8 threads. Runs 5 to 7
are whole runs of the sign-off command on the routed layout, which extracts
afresh and times every mode at the slow, typical and fast corners. Slack is the
worst over the named modes at the slow corner, hold the worst at both corners,
both after extraction unless the stage says otherwise. Overflow is the global
router's final figure in tracks. DRC is the router's count after detailed
routing. Area is the standard-cell area without fill. Each run that decided
something has its own record, whose title the last column gives.

====  ==========  ==========  =========  ========  ========  ========  =====  ========  ==========================
Run   Netlist     Stage       WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Area      Record
                                                   (ns)                         (um2)
====  ==========  ==========  =========  ========  ========  ========  =====  ========  ==========================
1     N=7, 32.3k  6_finish    -1.593 nb  -1.593    +0.061    111       0      ~537,000  first full layout  
2     run 1       4_groute    -1.536 nb  -18.03    +0.089    n/a       n/a    n/a       placed clock trunk
3     N=7, 28.7k  6_finish    -1.854 nb  -1.854    +0.058    n/a       0      537,316   clock-gated netlist 
4     N=9, 30.4k  6_finish    +0.665 wb  0.000     +0.004    116       0      558,313   nine taps, all modes
5     N=9, 30.4k  sign-off    +0.752 wb  0.000     +0.057    n/a       0      561,455   first whole sign-off
6     N=9, 30.4k  sign-off    +0.752 wb  0.000     +0.057    138       0      561,455   sign-off passes    
7     N=9, 30.4k  sign-off    +0.752 wb  0.000     +0.057    138       0      561,455   release run        
====  ==========  ==========  =========  ========  ========  ========  =====  ========  ==========================

The trial synthesis that set the tap count has a record of its own.
