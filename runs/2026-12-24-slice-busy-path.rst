Slice placement: the busy output
================================

Run ``slice-place-32a`` placed the slice at CONNS = 32 (RTL before commit
4f93ece). After global placement the slowest endpoint was the ``busy``
output, which the top uses as the enable of the slice's root clock gate::

   busy (output)                         578.00  914.45 -336.45 (VIOLATED)

   u_context.gen_entry[0].head[1]$_DFF_P_/QN   80
   _36962_/Y (OA211x2_ASAP7_75t_R)            210
   _36989_/Y (OR4x1_ASAP7_75t_L)              425
   _37004_/Y (OR5x1_ASAP7_75t_L)              756
   _37135_/Y (OR4x1_ASAP7_75t_L)              823
   busy (out)                                 914

``busy`` included the scanner's eligibility, which selects each connection's
done bit by its head (a 32-way mux for each of 32 connections) and then ORs
the 32 results. Timing repair spent more than 20 minutes on its first
iteration with 1,695 failing endpoints, and the run was stopped.

A connection can only turn eligible after a done flop is set, a head advance
or a fence write, and each of these now keeps ``busy`` high for the following
cycle (a flop in the done map, the scan register and the release-check
flags). While a connection stays eligible, a pick is made in every cycle or a
full queue holds the pick, and both already report work. The eligibility was
taken off ``busy``, and an assertion in ``rob_slice`` checks in every bench
run that ``busy`` is high whenever a connection is eligible. With the old
done-map term removed on a copy of the RTL, the workload run stops on that
assertion and the gaps and latency runs fail on hung connections.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS at SS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``slice-place-32a``, after global placement
     - before 4f93ece
     - -345.1
     - -177,913
     - 1,695
   * - ``slice-place-32b``, after detailed placement
     - 4f93ece
     - -5.2
     - -268.7
     - not counted

The worst paths of ``slice-place-32b`` end on the done flops and the heads,
through the head advance (``u_done_map.gen_word[27].word[29]`` at -5.2 ps).
The same run showed two faults of the flow that the floorplan check found:
the 2,509 buffers added by repair had no supply connection, and the follow-pin
rails left M1 and M2 pin shapes on the die edge beside the M6 supply pins.
Both were fixed in the flow before the next run.
