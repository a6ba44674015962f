ring_lane-04: SRAM pins off the tracks
======================================

The detailed route of the unreserved global route stopped before its first
iteration::

  DRT-0073 No access point for u_memory.u_data_low/rd_out[0] (fakeram7_64x256).
  1042 pins have none (fakeram7_64x256/addr_in[0] FS: 1, ... S: 1, ...).
  1042 pins of blocks lie on no track of their layer

The data SRAMs are flipped (MX and R180) and stood on the south edge at
y = 0. Their M4 pins, 0.18 um from the SRAM's edge once flipped, then fell
half a pitch off the M4 tracks (0.012 um plus steps of 0.048 um). The header
SRAM stands upright and was not affected.

The floorplan now lifts both data SRAMs by 0.024 um and lowers the SRAM halo
by the same amount (0.426 um), so that the keep-out still ends 0.45 um above
them and the band keeps its rows. Placement, the clock tree and the global
route were run again from the new floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs at y = 0
     - Lifted 0.024 um
   * - SRAM pins without access
     - 1,042
     - 0
   * - setup WNS after placement (ns)
     - +0.051
     - -0.038
   * - cells after hold repair
     - 11,843
     - 11,261
   * - global route overflow, reserve 0.10
     - 1,401
     - 1,568
