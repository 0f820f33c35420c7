===============
Hand-off views
===============

``make views`` built the views of both levels from the final layouts of commit a64ebda
(the layouts that the release signed off; the views' manifests name ec25c76, whose
layout inputs are the same) in 39 minutes at 8 threads, and every read-back passed:

- LEF and each corner's Liberty read by the timer, every Liberty pin found in the LEF, and
  every routing layer up to the level's top signal layer closed by an obstruction.
- The netlist with each corner's SPEF linked, and every loaded driver annotated; each
  SPEF carries its corner's capacitance scale.
- Each stand-alone SDC read alone, with no ``source`` and no machine path, and its port
  slacks within 0.01 ns of those of the source SDC with its reference registers, in
  both modes at all three corners of both levels (12 of 12)::

      PASS aoa_top func slow hand-off SDC against its source: every port within 0.01 ns

- The supply pins of the netlist with supplies, and every LEF pin labelled in the GDS.
- Every clock-to-output arc falls from the slow view to the fast one (180 arcs of the
  top at 0.41 of slow on average, 46 of the partition at 0.43).

``make views-broken`` showed each read-back failing on a broken copy of a good partition
view: a SPEF cut in mid-line, one with half its nets, a LEF without ``snap_ready``, an SDC
that sources the sign-off helper, a GDS without one label and a fast Liberty made of the
slow one. The cut SPEF was read without a parse error and failed on 20,156 unannotated
drivers; the check had expected the parse error, so it now takes either (commit
633ce1a).

Port slacks against sign-off
============================

``make views-ports SIGNOFF_REPORTS=<the make signoff run's reports>`` times each level's
Liberty cell with its stand-alone SDC and compares each port's worst slack with the
level's whole sign-off run on the same layout. The partition is within its 0.090 ns at
all three corners, and the top within its 0.035 ns at the fast corner. The top misses at
the slow and typical corners on one port::

    FAIL aoa_top func slow Liberty against sign-off: max input scan_in[38]: 0.8243 against 0.8640 ns (-0.0397)
    FAIL aoa_top func slow Liberty against sign-off: min input scan_in[38]: 2.5252 against 2.4886 ns (+0.0366)
    FAIL aoa_top func typ Liberty against sign-off: max input scan_in[38]: 2.3664 against 2.4015 ns (-0.0351)

``scan_in[38]`` passes through the top into partition 3's chain 5, so its path in the
top's timing model goes through the partition's own timing view. This run did not find
the cause of the extra 5 ps. The target still fails, the margin is left at 0.035 ns, and
the item is open in the integration notes.
