Runs
====

One row per run that decided something; each record gives the cause, the fix and the figures before and after. WNS and TNS are setup at the slow corner (ss, 1.60 V, 100 C) with 5% derates and 0.3 ns uncertainty; overflow is the trial global route's. Hold, DRC count and area stand where the run measured them.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - both
     - synthesis
     - -1.28 / -8.74 (unbuffered)
     - 
     - 
     - 
     - 
     - 20,444 / 18,193 cells
   * - 002, first run
     - ``vsf_quadrant``
     - placement
     - +0.043
     - 0
     - +0.038 at ff, ideal clock
     - 
     - 
     - 599.84 x 688.16 um, 63.3%
   * - 002, second run
     - ``vsf_quadrant``
     - placement
     - +0.14
     - 0
     - 
     - 
     - 
     - 63.4%
   * - 003
     - ``vsf_top``
     - placement, trial global route
     - -3.39
     - -13.56
     - 
     - 13,035
     - 
     - 6.757 mm2
   * - 004, r1
     - ``vsf_top``
     - placement, trial global route
     - -2.32
     - -2.46
     - 
     - 3,968
     - 
     - 6.757 mm2
   * - 004, r31
     - ``vsf_top``
     - placement, trial global route
     - +1.19
     - 0
     - 
     - 12
     - 
     - 6.757 mm2
   * - 004, final
     - ``vsf_top``
     - placement
     - +1.83
     - 0
     - +0.040, ideal clock
     - 
     - 
     - 6.757 mm2, 17.6% of free core
   * - 005
     - ``vsf_quadrant``
     - GDS, whole sign-off
     - +0.149 (extracted)
     - 0
     - +0.131 at ff
     - 0
     - 0
     - 72.3% with taps
   * - 006
     - ``vsf_top``
     - GDS, whole sign-off
     - +0.594 (extracted)
     - 0
     - +0.083 at ff
     - 0
     - 0
     - 6.757 mm2, 77.6%
   * - 008
     - ``vsf_quadrant``
     - GDS, whole sign-off
     - +0.199 (extracted)
     - 0
     - +0.098 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 74.3%
   * - 008
     - ``vsf_top``
     - GDS, whole sign-off
     - +0.908 (extracted)
     - 0
     - +0.070 at ff
     - 0
     - 0
     - 6.724 mm2, 77.7%
   * - 009
     - both
     - release sign-off of the record 008 layout
     - +0.199 / +0.908 (extracted)
     - 0
     - +0.098 / +0.070 at ff
     - 0
     - 0
     - unchanged
