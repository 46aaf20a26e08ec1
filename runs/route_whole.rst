Whole-model check of the routing credits
========================================

The ``reach_route`` cases declare all 9,084 routing and operand-select
values that the PEs can use. The model credits a value when a replay of
the PE, or of its neighbour, on its recorded inputs shows that each other
value of the field would change a sum at the egress. Until now the whole
cluster model had been run with the other values only for a sample of
earlier versions of the cases, and not for the 35 segments added last.

``python3 -m model.route_whole`` runs the whole model instead. For each
value that a case credits it finds the load whose activation the credit
rests on, changes the field to each other value in that segment's set,
runs the whole case and compares the sums, drain marks, flags and counts
at the egress with the case's. A changed run stops once its sums so far
are no prefix of the case's sums, or a flag stands above the case's final
value; both only grow in these cases, which hold beats and gaps alone.

Run on commit ``0deb608`` with ``make test-route-whole
ROUTE_WHOLE_JOBS=8`` (the model's first timing choice, 8 worker processes,
15-core host with a mutant draw of 2 jobs beside it):

================= ======== ======= ============ ============ ==============
Case              Segments Values  Changed runs Shown        Segments run
================= ======== ======= ============ ============ ==============
``reach_route_a`` 185      3,028   13,600       13,600       18,134
``reach_route_b`` 182      3,028   13,600       13,600       18,237
``reach_route_c`` 184      3,028   13,600       13,600       18,244
================= ======== ======= ============ ============ ==============

::

   PASS route_whole: 3 cases, 88 s, 8 jobs

Every changed run differed at the egress, so no credit of the three cases
rests on the replay alone. Most runs differed within the changed segment
itself (about 1.3 segments run per changed run).

The fault file ``tests/cases/checks/route_whole/unshown.txt`` (written by
``--write-fault``) names one value of each case that its first segment
holds, whose credit rests on a later segment, and whose change in the
first segment shows nothing. ``make test-route-whole-bad`` requires the
check to fail on it, with 0 of 1, 0 of 4 and 0 of 1 changed runs shown; on
``0deb608`` it did, in 16 s at 4 jobs.

What this does not cover: the check uses the same model as the credit
rule, so a fault in the model's PE that both rest on is not found; it runs
the model's first timing choice only, where ``make test-route-table``
repeats the credits under every timing choice and with source gaps; and a
credit is backed in the segment it rests on, not in other segments that
hold the same value.
