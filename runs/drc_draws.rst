Further draws of sign-off's DRC
===============================

Sign-off's ``drc`` check runs the flow's KLayout deck on a sample of each
die's 10 um windows: 36 of the tile's 64 and 152 of the cluster's 760 (a
fifth). The default draw of release 1.1's ``--record`` run passed at both
levels. To see more of each die, the check ran again on the same layouts
(T13 and C22) with further seeds, four side by side at two threads each,
every run with its own ``--out``. The cluster's first four draws left
half its windows unseen, so four more followed:

::

   signoff run signoff/cgra_tile.toml --only drc --seed 201 -j 2 --out ...
   signoff run signoff/cgra_cluster.toml --only drc --seed 201 -j 2 --out ...

======== ================ ======== ======================= ===============
Level    Seeds            Time     Markers outside stock   Windows seen
                                   classes                 together
======== ================ ======== ======================= ===============
Tile     201 to 204       12 min   0 in every draw         61 of 64 (95%)
Cluster  201 to 208       33 min   0 in every draw         492 of 760 (65%)
======== ================ ======== ======================= ===============

Every draw passed with no marker outside the rules that stock blocks break
too, which sign-off counts and does not judge (265,966 to 275,288 at the
cluster, 16,926 to 18,006 at the tile). So no marker had to be fixed.

The windows seen together were counted with
``scripts/targets/drc_windows.py``, which places each window's GDS clip on
the die's grid by the centre of its layers' extents, over the default draw
and the further ones. In a few cluster draws one to four clips could not be
placed that way or fell on a window already placed, so the cluster's
figure may be a few windows low. The windows that no draw reached were not
checked; sign-off's sampling leaves them to the draws.
