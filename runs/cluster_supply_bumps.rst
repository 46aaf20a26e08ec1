Cluster supply pins at the bumps
================================

The cluster's supply pins were its M9 straps along their whole length,
eight pin shapes a net, so sign-off's drop analysis took every strap as an
ideal source from end to end. The bumps feed a strap only at the bump
sites, every 100 um for each net along a column, since the nets alternate.
The floorplan now gives each bump of the 50 um array one pin shape on its
own net's strap, 16 um long (the bump pad) and cut at the strap's end: 16
shapes for VDD and 16 for VSS, with the bump pitch unchanged.

With the old mesh, a single 1.6 um strap of each net under each bump
column and an M8 pair every 10 um, that took the drop over the top's share
of 2.0%, at the south SRAM's VSS pins, 53 um along the strap from the
nearest VSS bump. The kit gives M7, M8 and M9 the same 0.4 ohm a square, so
a single M9 strap is 31 squares for every 50 um and spreads little of a
bump's current. The mesh now carries an M8 pair every 5 um (1.5 um wide, at
the 1 um spacing of wide wires) and three straps of each net under each
bump column (1.6 um, 1 um apart, alternating), all of it on layers that
carry no signals. The assignment of nets to bumps was left as it was.

Static drop at ``peak`` power at SS, from sign-off's ir check, each tile at
the power of its own sign-off run (4.60 mW):

================================ =============== =============== ===============
Supply model                     Power           VDD             VSS
================================ =============== =============== ===============
Whole M9 straps as pins (C9)     48.1 mW         0.67%           0.82%
Bump pins, single strap mesh     48.5 mW         1.62%           2.04%
Bump pins, dense mesh (C12)      49.1 mW         1.06%           1.21%
================================ =============== =============== ===============

The worst drop sits at the SRAMs in every case: the north SRAM's VDD pins
and the south SRAM's VSS pins, the nets whose nearest bump lies 50 um up or
down the west column. The tiles' own drop (0.21% in run T7) comes on top of
the cluster's, inside the tile's share of 0.4%.

Maps of the drop at the top, scaled to the top's 2% (12.6 mV), with the
tiles drawn dark:

- before: ``pictures/ir_cgra_cluster_VDD.png`` and
  ``pictures/ir_cgra_cluster_VSS.png`` at commit ``ccb82aa`` (C9, whole
  straps; the files now hold the release run's maps)
- bump pins, single strap: ``pictures/ir_cluster_bumps_single_strap_VDD.png``
  and ``pictures/ir_cluster_bumps_single_strap_VSS.png``
- bump pins, dense mesh: ``pictures/ir_cluster_bumps_mesh_VDD.png`` and
  ``pictures/ir_cluster_bumps_mesh_VSS.png``

The single-strap row comes from a scratch build of C12's sources with the
old mesh, and its drop check failed (``drop/VSS: 2.0398 % (at most 2)``).
Both bump rows ran sign-off's power and ir checks alone, with the tile's
power given per instance, since the tile's own run was not a full pass at
that time. The release run has the figures of the signed-off layout.
