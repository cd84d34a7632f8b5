Power grid: rails left unconnected beside Metal5 straps
=======================================================

The first grid had Metal1 rails, Metal5 straps east-west and TopMetal1 straps north-south, with the
rails joined to TopMetal1 by via stacks. pdngen stopped in its channel repair:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (20.1600, 748.2200) - (2493.6000, 763.7800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (20.1600, 774.6800) - (2493.6000, 790.2400) on Metal1 for nets: VSS
   ...
   [WARNING PDN-0178] Remaining channel (2433.6000, 1315.2200) - (2493.6000, 1553.8000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

There were two causes.

- Metal5 runs parallel to the rails. Where a Metal5 strap overlapped a rail of the other net, every
  via stack on that rail was blocked along the whole width of the core (53 bands, one at each strap).
  Changing the strap width or the TopMetal1 width changed nothing; moving the straps did.
- The AXI channel east of C2 was narrower than the TopMetal1 pitch, so its rows lay between two
  straps of one net and had no stack of the other.

Fix
---

- pdngen measures the strap offset to the strap's centre line and starts with VSS. Each Metal5
  strap is now centred midway between two rails (offset 17.01 um, 4.5 rail pitches), with 30.24 um
  between the VSS and VDD straps, so no strap covers a rail.
- One VSS and VDD pair of TopMetal1 straps is centred in the AXI channel; the offset is computed
  from C2's east edge, found by query.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Straps at 10.34 um offset
     - PDN-0179, 53 channels
   * - Straps at 40 um offset
     - PDN-0179, one channel (the AXI channel)
   * - Straps between rails, pair in the AXI channel
     - grid built; ``check_power_grid`` connected on VDD and VSS; 216 to 476 Metal4-Metal5 vias on
       each macro and net
