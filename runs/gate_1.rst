Run gate_1: bench, coverage and mutants on the RTL with the bank clock gate
===========================================================================

``make bench NUM_CORES=6`` (``signoff run signoff/snowstorm_che.toml --only lock,design,bench,coverage,mutants``) on
the RTL of commit 501d9d1, in which each ``che_bank_ram`` gates its macro's clock with its registered request. The
testbench is the locked one. Result: SIGNOFF PARTIAL (the five groups run, all passed)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 186 s
            note: survivor 1 (all): rtl/che_clock_gate.sv:10: weight_gen.weight_row[0].weight_column[0].gate.clk inverted at pin CLK of weight_gen.weight_row[2].weight_column[4].gate.gate
            note: survivor 101 (control): rtl/che_correlator.sv:701: 'step == STEP_RESULT' stuck at 1 as the condition of 'if (correlation_zero || !slot_has_pred) begin', in the logic of correlator.test_delta

Every bench test is bit-exact against the reference model, as on the ungated RTL. Figures from sign-off's report:
drain 8,191 cycles, first estimate 87 to 126 cycles after the closing beat, 99.13% of lines and 98.44% of branches,
29 of 30 mutants and 19 of 20 control mutants caught. The two survivors are those of release 1.0 (see the README).

Gate-level simulation, the RTL against the netlist (rtl, equiv) and the four-state run need the final netlist, and
run with the full sign-off of the change.
