================
First placement
================

The flow from floorplan to a global route at placement, on the netlist
synthesized from the RTL of 01:03 (between commits 04ec739 and 90a42a8).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area entering placement (scan twins counted)
     - 9,905 um2
   * - macro area
     - 7,303 um2
   * - core
     - 226.8 x 151.2 um (1.500:1)
   * - starting utilization
     - 50.2%
   * - M7 and M6 strap shares
     - 18.3% and 5.5%
   * - WNS and TNS after detailed placement
     - -102.1 ps and -1,550 ps
   * - overflow at global route
     - 464 tracks, 11 over the banks

Timing
======

Every path under -55 ps ran from a port handshake into a 32-bit counter of the
register block.

::

  slack     levels  start           end
  -102.1 ps   22    l2_req_ready    u_csr.g_counter[4].count[31]
   -84.4 ps   23    l2_evict_ready  u_csr.g_counter[5].count[31]
   -59.2 ps   17    tex_req_valid   u_csr.g_counter[0].count[31]
   -47.4 ps   25    u_rast.r0_data[7]  u_rast.rast_ready

The count events are now registered before the increment (commit 5e6b988).

Congestion
==========

Overflow came first from the macro supply stacks, whose pads on M5 and M6 took
routing tracks over the banks. Keeping one stack in four and putting the rail
stacks' pads on the routing tracks took the overflow from 1,213 to 464 tracks,
and over the banks from 57 to 11. What is left lies mostly on M6 in the band
between the version table and the lower edge of banks 0 and 1 (104% at
86.6, 36.5 um). Partial blockages in the channels made it worse (2,629
tracks). The strap grid with one stack in four is not yet checked for IR drop.
