Mutation test: the bench failed on the RTL as a netlist
=======================================================

The bench passed all eleven runs on the RTL, but the sign-off's mutation test,
which first runs the bench on the RTL read into a netlist, failed every run
but ``idle`` with no mutant on::

    error run: with no mutant on, run test=workload of monazite_dem_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL workload: cycle 1069: track
    mismatch, burst 0 tag 0x0100, first symbol 0, word 2: got 0x00000000,
    expected 0x7de77f17

Diagnosis
---------

Words 0 and 1 of the first track packet were right and word 2 was zero. The
survivor memory's reads and its gated capture register behaved correctly; the
packed words were already written with their upper 32 bits zero. The
traceback's write ``pack_q[16*pack_slot +: 16] <= decided`` became, in the
netlist, a 48-bit select at a negative offset (-16 or -32) of a 16-bit value.
The netlist simulator placed that value at bit 0 whatever the offset (it warns
"Extracting 48 bits from only 16 bit number"), while the language gives the
value at the offset with the rest unknown. A four-line case showed the same.

Fix and result
--------------

The write now goes through a loop of constant selects, one per slot of the
word. An equivalence proof of the old and new traceback engines passed at two,
four and eight states, and failed on a deliberately broken copy.

==============================  ===========================  ==========================
Figure                          before                       after
==============================  ===========================  ==========================
bench on the netlist            1 of 11 runs pass            11 of 11
mutants, all modules            not drawn                    24 of 30 caught (4 states)
mutants, control logic          not drawn                    19 of 20 caught (4 states)
==============================  ===========================  ==========================

Better cases then raised the all-modules draw to 27 of 30 at two states: long
frames in every slot and bank of the workload, and a configuration set that
drives the gain unit's covariance into its clamp in ``config_mid``. Three
survivors remain, none reachable by the bench's outputs: a state code of the
track writer that only costs a cycle, a wake request stuck on (power only),
and the scan-mode reset bypass.
