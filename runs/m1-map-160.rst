.. ==========================================================================
.. m1-map-160.rst : failing endpoints of release 1.3 at 6.25 ns
.. ==========================================================================

============================================
Margay-RXBF Run M1: Map at the 160 MHz Grade
============================================

Run M1 timed release 1.3's final databases (partition C25, top T42, which
equal C24 and T39) at 6.25 ns with sign-off's extracted SPEFs of that
release run, in ``scripts/flat_timing.tcl`` with ``RXBF_PERIOD=6.25`` and
the new ``FLAT_MAP`` output (``scripts/endpoint_map.tcl``), at commit
9ee4b79's constraints. The layout was repaired for 7.14 ns, so the figures
show where the structure limits the grade, not what a repair at 6.25 ns
reaches. Mode ``func``, slow corner for setup and fast corner for hold.

1 Results
=========

The table below gives the worst figures. The full class lists are in
``runs/excerpts/m1_flat_map.txt`` and ``runs/excerpts/m1_part_map.txt``, and
the bus slack in ``runs/excerpts/m1_bus_slack.txt``.

.. table:: Run M1 at 6.25 ns

   ==============================  ============  =================  ===================
   Check                           Worst (ns)    Failing endpoints  Classes
   ==============================  ============  =================  ===================
   flat, setup, slow               -0.803        540                43
   flat, hold, fast                +0.057        0                  0
   partition alone, setup, slow    -0.692        97                 9
   sample bus, flat, setup         +0.056        0                  0
   partial-sum chain, flat         +0.212        0                  0
   ==============================  ============  =================  ===================

2 Classes
=========

Four causes account for every failing class.

- Fanout of one select register. In each channel the beam select
  (``valid_pipe[5]``, window_valid[1] of ``part_channel``) and
  ``phase_product`` drive the multiplexers and coefficients of all four taps,
  through a rebuffer and four ``buf_1`` fanout buffers, into
  ``u_interp/product`` (-0.69 ns, 97 endpoints in each partition). At the
  top, ``u_coherence/count_q`` drives the table look-up and all 256
  partial-product bits through five ``buf_1`` (2.07 ns of the path) into
  ``partial_sum`` and ``partial_carry`` (-0.80 ns, 54 endpoints).
- Distance. The focusing bits are selected by the sequencer in the strip
  and loaded into registers below each partition, up to 3 mm away, with
  weak drivers on the long nets (a ``nand3_1`` into 123 fF took 1.44 ns):
  ``strip_valid``, ``sample_index`` and ``is_active`` to ``foc_bits``
  (-0.59 ns, 14 endpoints).
- The APB access copy and the access enable from the bridge to the five
  register groups along the strip, through ``buf_2`` and ``buf_1`` fanout
  trees (a ``buf_2`` into 524 fF took 1.10 ns): ``u_apb_bridge/taken`` to
  ``read_value`` (-0.57 ns, 54 endpoints) and ``u_req_sync/q`` to the
  stations' ``addr`` and ``wdata`` (-0.43 ns, 14 endpoints).
- The law SRAM's read: 5.49 ns from clock to ``A_DOUT`` at the slow corner,
  a wire buffer of 0.27 ns, and the word register clocked 0.14 ns before the
  macro (-0.27 ns, 26 endpoints).

The sample bus, which the plan expected at about -0.4 ns, met 6.25 ns with
+0.056 ns, so its register-to-register path from the west column to
``u_part3`` took 5.979 ns of the 6.035 ns after uncertainty. The plan took
the 140 MHz crossing slack of +0.503 ns as the sample bus's, but that was
the worst path through ``u_part0``'s pins, a ``scan_in`` path; the sample
bus had about +0.95 ns at 7.14 ns and lost the whole 0.89 ns.

3 Fixes
=======

Each cause gets a fix at its source, listed with its reason in the
specification's table of RTL changes (section 10).

.. table:: Fixes after run M1

   ===========================  ===========================================================
   Cause                        Fix
   ===========================  ===========================================================
   one select for four taps     a beam select and a phase register for each tap, kept apart
                                by a keep attribute (``part_channel``)
   count to 256 bits            the weight is looked up ahead of the register, which holds
                                the 8-bit weight (``coherence``)
   focusing bits across 3 mm    the selected bits and the load enable are registered in the
                                strip, and the registers below the partitions load one
                                edge later (``law_seq``)
   ``buf_1`` trees              ``sg13g2_buf_1`` is left out of both levels' flows
                                (``DONT_USE_CELLS``), so that repair builds its trees from
                                ``buf_2`` and larger
   APB copy and access          no RTL change: the paths met at 7.14 ns with weak buffers;
                                judged again at the first placement at 6.25 ns
   law SRAM read                no RTL change: the word register already sits above the
                                macro's pins; the macro's clock arrival is judged after
                                the first tree at 6.25 ns
   ===========================  ===========================================================

No pipeline stage was added, so every latency stays as in release 1.3.
