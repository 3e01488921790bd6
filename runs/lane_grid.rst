..
   ===========================================================================
   lane_grid.rst       Lane power grid on Metal5 and TopMetal1
   ===========================================================================

#################
Run lane_grid
#################

1 Result
========

The lane partition's grid is built by one pdngen grid: Metal1 rails, Metal5 straps that run
horizontally between the rails, and upright TopMetal1 straps that carry the supply pins.
Both SRAMs get their own Metal5 grid across their upright Metal4 supply pins. The Metal5
straps are 1.0 um wide, midway between two rails, one net every 52.92 um, so that they
cross every TopMetal1 strap. The grid was reached in three steps, which are recorded here.

2 Cause and fix
===============

The first trial put 0.8 um Metal5 straps on the rails, in the grid that also stacks vias
from every rail up to TopMetal1. pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 166.1000) - (889.9200, 185.4400) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (862.0800, 691.5200) - (889.9200, 933.8800) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

A channel is a stretch of rails that received no via stack. Each stack from Metal1 to
TopMetal1 passes through Metal5, and a strap lying on the rail, or too close beside it,
leaves the stack no legal place. The rails between the straps were therefore left
unconnected, and pdngen could not add straps to repair them.

The second flow pass built the rails and TopMetal1 first and added the Metal5 straps in a
second pdngen run, connected to the existing TopMetal1 straps. That run completed, and
check_power_grid passed, but the new straps made no via to the existing TopMetal1 straps,
and pdngen removed them as floating. With trimming switched off for a trial, it said so:

.. code-block:: text

   [WARNING PDN-0200] Removing floating shape: VDD (10.0800, 37.6900) - (22.0750, 39.6900) on Metal5
   [WARNING PDN-0200] Removing floating shape: VSS (10.0800, 64.1500) - (16.8750, 66.1500) on Metal5

Only two VSS pieces over the elastic buffer were left, so the Metal5 layer of the planned
grid was missing across the logic, while the record of that pass described it as built.
The fix returns to one grid and moves the straps off the rails. At 2.0 um midway between
the rails, the stacks in the narrow columns east of both SRAMs still had no room
(PDN-0179, ``Remaining channel (862.0800, 744.4400) - (889.9200, 760.0000)``). At 1.0 um
the grid is complete. The stage now counts the straps that cross the core and stops if
either net has too few.

The three grids are compared in the following table.

===============================  ==================  ===================  ===================
Figure                           first trial         second pass          placed_d8
===============================  ==================  ===================  ===================
Metal5 straps                    0.8 um, on rails    2.0 um, on rails     1.0 um, midway
Built as                         one grid            two pdngen runs      one grid
pdngen                           PDN-0179            completed            completed
Metal5 straps across the core    none                VDD 0, VSS 0         VDD 13, VSS 14
check_power_grid after placing   not reached         connected            connected
===============================  ==================  ===================  ===================

The check after placement in placed_d8 reads:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

3 Not checked
=============

Static IR drop was not analysed, so the 1.0 um strap width is not yet held to the 1.5%
share of the drop limit. Metal5 straps do not reach the columns beside the SRAMs, where
the rails connect to TopMetal1 through their own stacks. The layout picture of the grid is
the lane picture of run placed_d8, in which the Metal5 straps show as thin horizontal
lines. The second pass's grid is seen in the lane picture of run placed_d16.
