.. ==========================================================================
.. t22-endpoints.rst : Endpoint counts of runs T20 and T22 compared
.. ==========================================================================

==============================================
Runs T20 and T22: Timed and Excepted Endpoints
==============================================

Sign-off's record of run T22 differed from that of run T20 (release 1.0) in
two figures, with the same RTL and constraints and a changed ECO stage.

.. table:: Endpoint figures of the top

   ======================  ======  ======
   Figure                  T20     T22
   ======================  ======  ======
   ``timed_endpoints``     15,844  15,850
   ``excepted_endpoints``  3,564   3,576
   ``exceptions``          14      14
   ======================  ======  ======

1 Cause
=======

The census that sign-off's timing audit makes (one line per end of a max
path, one line per exception with the pins that it reaches) was run again
in ``sta`` on the final databases of both runs, at the slow corner, and its
counts matched sign-off's exactly: 8,336 and 8,034 path ends in modes func
and shift for T20, 8,336 and 8,040 for T22. Mode func and the crossing
exceptions are the same in both runs. In mode shift T22 times six more pins,
all of them inputs of ``sg13g2_antennanp`` diodes on two nets of the core
reset tree:

.. table:: Endpoints timed in T22 only, mode shift

   ================  ===================================  ============
   Endpoint          Net (driver)                         Slack, slow
   ================  ===================================  ============
   ``ANTENNA_2/A``   ``net3370`` (``fanout3371``, buf_8)  5.803 ns
   ``ANTENNA_3/A``   ``net3370``                          5.791 ns
   ``ANTENNA_4/A``   ``net3370``                          5.788 ns
   ``ANTENNA_5/A``   ``net3370``                          5.784 ns
   ``ANTENNA_6/A``   ``net3370``                          5.784 ns
   ``ANTENNA_17/A``  ``net3332`` (``fanout3333``, buf_2)  6.271 ns
   ================  ===================================  ============

A diode input has no check, but a pin without fanout is an endpoint once a
path delay bounds it, and ``set_max_delay 7.14 -from {rst_n presetn}`` of
the shift constraints bounds every leaf of the reset ports' fanout. Each of
the six is counted once as timed and twice as excepted, once by the bound
and once by ``set_false_path -hold`` from the same ports, which accounts for
6 and 12. Release 1.0 already counted diodes of this kind
(``port_diode_308/A`` and ``port_diode_309/A``).

The diodes are the router's, not the ECO's. They first appear after global
routing (``ANTENNA_2`` to ``ANTENNA_6``) and detailed routing
(``ANTENNA_17``) of T22, and all six are in the ECO's input database. A
walk forward from ``rst_n`` and ``presetn`` over the 227 nets of the reset
fanout found no cell that the ECO added. The layouts of T20 and T22 differ
from placement on, since T22 was placed against the new partition views of
run C12, and the router repaired antennas on these two long reset nets in
T22 only. The antenna ratios of the two nets were not computed, so that
last step is inferred from the layouts.

2 Verdict
=========

Neither the constraint nor the ECO is wrong, so neither was changed. The
reset exceptions reach exactly the paths from the reset ports that they are
written for. Both figures move whenever the router puts a diode on a reset
net, by one timed and two excepted endpoints for each diode.
