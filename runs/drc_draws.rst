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

Release 1.2
-----------

Release 1.2 asked for every 10 um window of both dies to be drawn at least
once, on the same layouts T13 and C22. The draws of 1.1 were not kept, so
the count starts again from the draws of 1.2: the default draw of the
``--record`` run and further seeds, run with ``--only drc`` side by side at
two threads each, every run with its own ``--out``, from 23:42 to 04:28
UTC, beside the bench work, the mutant draws and the whole sign-off runs
until 03:25 and seven at a time after them::

   signoff run signoff/cgra_tile.toml --only drc --seed 205 -j 2 --out ...
   signoff run signoff/cgra_cluster.toml --only drc --seed 209 -j 2 --out ...

``scripts/targets/drc_windows.py`` now places each clip exactly. On the
routing layers (M2 and V1 up) a clip holds only shapes that touch its
window grown by about 0.6 um, so the script takes the one window of the
die's grid whose box, grown by at most 1 um, every such shape touches. It
fails on a clip that fits several windows or none, on a window drawn twice
in one run, and with ``--all`` on a window never drawn. ``make
drc-windows-faults`` shows it failing on a clip with one wire on a window
corner, which fits four windows, and on an empty clip. Every clip of every
draw below was placed on one window.

======== ======================= ===== ========== ================== ===============
Level    Seeds                   Draws Time each  Stock markers      Windows drawn
======== ======================= ===== ========== ================== ===============
Tile     default, 205 to 213     10    11 to 14   16,664 to 18,232   64 of 64
                                       min
Cluster  default, 209 to 222,    29    32 to 41   264,142 to         715 of 760
         241, 242, 244, 246,           min        276,256            (94.1%)
         253 to 255, 260 to 266
======== ======================= ===== ========== ================== ===============

Every draw passed, with no marker outside the rules that stock blocks break
too, so no layout change was needed. The tile had every window drawn after
the six draws 205 to 210.

The cluster did not reach every window. Each draw takes 152 windows, but
the windows along the die's edges come in every draw, and only about 70 of
the roughly 600 inner ones are chosen afresh, so the new windows per draw
fell from 69 at the second draw to between 2 and 10 in the last seven.
With a chance of about 70 in 600 for each inner window in each draw, the
45 windows left would need some 35 more draws to expect none left, about
20 hours of draws at two threads each, or three hours on seven lanes. The map
shows the windows drawn (``#``) and never drawn (``.``), north at the top,
west at the left::

   ########################################
   ########################################
   #####.####.###########.###########..####
   #######################.#######.########
   ######.##.##############.##########.#.##
   ############################.###########
   #####.###################.##############
   ######.##############.####.###.#########
   #########.#.###.#########.##.###########
   ##############.#########################
   ########################################
   ####.###########################.#######
   #########.##.#.##############.#######.##
   ###############.##################.#####
   ###############..###############.#######
   ######.#####.#.####.####################
   ###########.################.###########
   #################.##############.#######
   ########################################

The 45 windows never drawn were not checked. The miss is listed in
``signoff/pending`` under a key of the project's own.

Release 1.3
-----------

Release 1.3 asked again for all 760 windows of the cluster, on C22. The
clips of release 1.2's draws were not kept, and an earlier session of 1.3
ran draws 301 to 320 (it counted 749 windows over them and the older draws
still in its build cache) on a machine that was shut down before it
landed, so those clips were lost too. The count below therefore holds only
the draws of this run: the default draw of the release run (commit
``61d419b``) and seeds 301 to 327, side by side at two threads each, two
to five at a time beside the release run and the mutant draws, from 09:35
to 14:19 UTC::

   signoff run signoff/cgra_cluster.toml --only drc --seed 301 -j 2 --out ...
   python3 scripts/targets/drc_windows.py --all --list FILE cluster DRC_FOLDERS...

Five more draws (328 to 332) were stopped after about ten minutes to free
the host for the hand-off and the local CI run, and are not counted.

======== ================ ===== ========== ================== ===============
Level    Seeds            Draws Time each  Stock markers      Windows drawn
======== ================ ===== ========== ================== ===============
Cluster  default, 301     28    27 to 40   266,067 to         710 of 760
         to 327                 min        279,514            (93.4%)
======== ================ ===== ========== ================== ===============

Every draw passed, with no marker outside the stock classes, and the
window script placed every clip of every draw on one window. The new
windows per draw fell from 152 at the first to between 0 and 8 in the
last ten. The script's ``--all`` check fails with 50 windows never drawn,
so the target is missed again, and the row stays in ``signoff/pending``.
The map shows the windows drawn (``#``) and never drawn (``.``), north at
the top, west at the left::

   ########################################
   ########################################
   #####.###########################.######
   ################.#######.###############
   ######.##########.############.#########
   ##########..#######.##############.#####
   ######.#######..######..############.###
   #############.###################.######
   ############################.###########
   ######..#######.##################.#####
   ######.#############################.###
   ##############################..########
   #####.########.#.######.##########.#####
   ###########.######.###.##########.######
   #######.######.#############.###########
   ######.############.##.#########.##.####
   ##################.###.####.############
   ########################################
   ..######################################

The 50 windows never drawn were not checked. Counting the windows drawn
only over the draws that a build cache still holds has now lost the work
of two releases, so a list of the windows drawn is now kept on its own
(next section).

Release 1.3, further draws
--------------------------

The clips of the 28 draws above were still on the host, so the count went
on from them. The windows they reached were first written to
``runs/drc_windows_cgra_cluster.txt`` (``drc_windows.py --list``), so that
the count no longer rests on a build folder, and every later count adds
that list with ``--drawn``.

Seeds 328 to 371 then ran on C22 with the same command, three to seven
side by side at two threads each, from 15:24 to 18:11 UTC, beside the
bench work, the mutant draws and the release run. A draw cuts all of its
152 clips in its first two to three minutes, before the deck runs. Each
draw's clips were therefore placed by the window script as soon as the
deck started, and the draw ran on only if they held windows that no
finished or running draw held, at least a tenth of the windows still open
(from five at the start down to one). Otherwise the draw was stopped after
about three minutes and is not counted. In the first check the two header
lines of the window list counted as windows, so seed 328 ran with 6 new
windows against a threshold of 5.

========= ========================================== ===== ============ ================== ===========
Draws     Seeds                                      Count Time each    Stock markers      New windows
========= ========================================== ===== ============ ================== ===========
Run to    328, 329, 332 to 334, 336 to 339, 341 to   21    33 to 40     267,609 to         50
the end   347, 349, 350, 352, 354, 367                     min          275,087
Stopped   330, 331, 335, 340, 348, 351, 353, 355 to  23    about 3 min  not run            none
          366, 368 to 371
========= ========================================== ===== ============ ================== ===========

Every draw that ran to the end passed, with no marker outside the stock
classes, and the window script placed every clip of every draw on one
window. The draws added 6, 4, 7, 4, 5, 2, 2, 3, 3, 1, 1, 1, 1, 3, 1, 1, 1,
1, 1, 1 and 1 windows in seed order. The default draw of the second release
run (commit ``d5cda0f``) added none. Together with the list::

   python3 scripts/targets/drc_windows.py --all --drawn runs/drc_windows_cgra_cluster.txt \
     --list LIST --note "..." cgra_cluster DRC_FOLDERS...

   cgra_cluster: die 393.930 x 187.110 um, 40 x 19 windows, 760 of 760 drawn (100.0%)
   PASS cgra_cluster: every clip placed on one window, every window drawn

Every one of the cluster's 760 windows has now been checked by at least
one draw of sign-off's ``drc`` on C22, over the 49 draws of release 1.3
(the default draw counted once), and the
``targets:drc-windows:cluster`` row has left ``signoff/pending``. The
committed list holds all 760 windows and names the draws behind it. The
last windows to come were the die's corner (0,0) and the inner windows
(6,8) and (34,9).

Release 1.4
-----------

Release 1.4's layouts are new (T17 and C43), so the draws start again on
them. Each level's ``--record`` run gave the default draw, and further
seeds ran with the same command as before, with their own ``--out``,
beside the ``--record`` run, its own checks and the release run, at two
threads each.

The tile's draws, seeds 205 to 210, ran from 23:58 to 00:33 UTC, and with
the default draw they reached all 64 windows of T17::

   cgra_tile: die 75.330 x 75.330 um, 8 x 8 windows, 64 of 64 drawn (100.0%)
   PASS cgra_tile: every clip placed on one window, every window drawn

``runs/drc_windows_cgra_tile_T17.txt`` lists them. The cluster's draws on
C43 began with seeds 301 to 305 and went on with a draw at a time from
306 up, each stopped after its clips were cut unless they held at least
four windows that no kept draw held.

The cluster's draws, seeds 301 to 309, ran from 00:34 to 02:55 UTC. Each
took 35 to 42 minutes on the loaded host, and seeds 306 to 309 added 34,
33, 20 and 28 windows. Seed 310 was stopped before its deck finished, to
land the release, and is not counted. With the default draws of the
``--record`` and release runs::

   python3 scripts/targets/drc_windows.py --list runs/drc_windows_cgra_cluster_C43.txt \
     --note "..." cgra_cluster DRC_FOLDERS...

   cgra_cluster: die 393.930 x 187.110 um, 40 x 19 windows, 528 of 760 drawn (69.5%)
   PASS cgra_cluster: every clip placed on one window

========= ===================== ===== ============ ================== ===============
Level     Seeds                 Draws Time each    Stock markers      Windows drawn
========= ===================== ===== ============ ================== ===============
Tile      default, 205 to 210   7     12 to 14 min 16,662 to 18,360   64 of 64
Cluster   default (two runs),   11    35 to 42 min 268,945 to         528 of 760
          301 to 309                               277,544
========= ===================== ===== ============ ================== ===============

Every draw passed, with no marker outside the stock classes, and the window
script placed every clip on one window. The cluster's 232 windows not drawn
were not checked on C43, so the release 1.4 target of 760 is missed and
``targets:drc-windows:cluster`` is back in ``signoff/pending``. The list
``runs/drc_windows_cgra_cluster_C43.txt`` holds the windows drawn, for the
draws that follow.

Release 1.5
-----------

Release 1.5's layouts, T19 and C48, carry the spare groups, so the draws
start again on them. The draws ran with the same command, each with its
own ``--out``, beside the ``--record`` runs and the release run, at two
threads each, and a draw of the cluster ran on only if its first clips
held at least four windows that no kept draw held. Each draw also noted
the checksum of the GDS that it read, and every draw of a level read the
same GDS.

The tile's draws, seeds 205 to 209, ran from 04:58 to 05:27 UTC, and with
the default draw of the tile's ``--record`` run they reached all 64
windows of T19::

   cgra_tile: die 75.330 x 75.330 um, 8 x 8 windows, 64 of 64 drawn (100.0%)
   PASS cgra_tile: every clip placed on one window, every window drawn

``runs/drc_windows_cgra_tile_T19.txt`` lists them. The cluster's draws
on C48, seeds 301 to 321, ran from 05:23 to 08:35 UTC, three to five at a
time. Every seed that the scheduler tried held new windows, from 152 for
the first down to 6 to 8 for the last five. With the default draws of the
``--record`` and release runs::

   python3 scripts/targets/drc_windows.py --list runs/drc_windows_cgra_cluster_C48.txt \
     --note "..." cgra_cluster DRC_FOLDERS...

   cgra_cluster: die 393.930 x 187.110 um, 40 x 19 windows, 679 of 760 drawn (89.3%)
   PASS cgra_cluster: every clip placed on one window

The draws read the project's own build of C48. Its DEF equals the release
run's byte for byte, and its GDS differs from the release run's only in
the dates of its 254 library and structure headers (compared record by
record with those dates left out), so the draws saw the released layout.

========= ===================== ===== ============ ================== ===============
Level     Seeds                 Draws Time each    Stock markers      Windows drawn
========= ===================== ===== ============ ================== ===============
Tile      default, 205 to 209   6     11 to 33 min 15,158 to 16,088   64 of 64
Cluster   default (two runs),   23    28 to 34 min 265,891 to         679 of 760
          301 to 321                               278,755
========= ===================== ===== ============ ================== ===============

Every draw passed, with no marker outside the stock classes, and the window
script placed every clip on one window. The cluster's 81 windows not
drawn were not checked on C48, so the release 1.5 target of 760 is missed
and ``targets:drc-windows:cluster`` stays in ``signoff/pending``. Seeds
322 and 323 were stopped before their decks finished, to land the
release, and are not counted. The list ``runs/drc_windows_cgra_cluster_C48.txt`` holds the
windows drawn, for the draws that follow.

Release 1.6
-----------

Release 1.6 keeps the tile T19, whose 64 windows were all drawn in release
1.5, and lays the cluster out again as C49, so the cluster's count starts
again. Seeds 301 to 318 ran on C49 from 15:36 to 20:10 UTC, two threads
each, three to five at a time. From seed 306 on, each draw was stopped once
its clips were written unless they held at least five windows that no
earlier draw had, and every seed tried was kept. With the default draws of
the ``--record`` and release runs::

   cgra_cluster: die 393.930 x 187.110 um, 40 x 19 windows, 660 of 760 drawn (86.8%)
   PASS cgra_cluster: every clip placed on one window

========= ===================== ===== ============ ================== ===============
Level     Seeds                 Draws Time each    Stock markers      Windows drawn
========= ===================== ===== ============ ================== ===============
Cluster   default (two runs),   20    34 to 49 min 265,560 to         660 of 760
          301 to 318                               280,719
========= ===================== ===== ============ ================== ===============

Every draw passed, with no marker outside the stock classes. The two
default draws drew the same windows, since C49's DEF is the same in both
builds. The 100 windows not drawn were not checked on C49, so
``targets:drc-windows:cluster`` stays in ``signoff/pending``.
``runs/drc_windows_cgra_cluster_C49.txt`` lists the windows drawn. A kept
draw of seed 319 was still running when the list was written and is not
counted.

Release 1.7
-----------

Release 1.7 keeps the tile T19 and lays the cluster out again as C50, so
the cluster's count starts again. The seeded draws ran on C50 from 21:33
to 02:00 UTC on 25 and 26 December and from 02:43 to 05:58 UTC on 26
December, two threads each, three to seven at a time, the first part
beside the ``--record`` and release runs.

On 25 December seeds 302 to 318 went first, in the order that covered most
of C49's undrawn windows, since the same seed drew nearly the same windows
there (148 of seed 301's 152). Each draw was stopped once its 152 clips
were written unless they held at least ten windows that no earlier draw
had, and from 00:41 on at least five. That reached 721 windows. On 26
December seeds 303, 304, 305, 308, 313, 314, 315, 317 and 319, whose C49
clips held C50's undrawn windows, ran in full, and then seeds from 336 on,
each stopped once its clips were written unless they held at least one
window that no kept draw had. Seeds 323, 329 to 331, 334, 340, 343, 348,
352, 353, 355 to 361, 364, 366, 368 to 371 and 402 to 409 were stopped that
way and are not counted. With the default draws of the ``--record`` and
release runs::

   cgra_cluster: die 393.930 x 187.110 um, 40 x 19 windows, 760 of 760 drawn (100.0%)
   PASS cgra_cluster: every clip placed on one window

========= ===================== ===== ============ ================== ===============
Level     Seeds                 Draws Time each    Stock markers      Windows drawn
========= ===================== ===== ============ ================== ===============
Cluster   default (two runs),   51    31 to 44 min 263,569 to         760 of 760
          49 seeds                                 278,903
========= ===================== ===== ============ ================== ===============

The 49 seeds are 301 to 322, 324 to 328, 332, 333, 335 to 339, 341, 342,
344 to 347, 349 to 351, 354, 362, 363, 365, 367 and 401. Every draw
passed, with no marker outside the stock classes, so the release 1.5
target of every window drawn is met on C50, and
``targets:drc-windows:cluster`` left ``signoff/pending``.
``runs/drc_windows_cgra_cluster_C50.txt`` lists the windows drawn, and
``scripts/targets/drc_windows.py --all --drawn`` on it passes. Each window
was drawn by at least one of the 51 draws, and the deck's rules ran on it
only in the draws that drew it; no single run checked the whole die.
