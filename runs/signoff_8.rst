Run signoff_8: release 1.0 rebuilt from a clean clone, and the hand-off SDC
===========================================================================

The machine held no build, so release 1.0's database was built again from a clean clone of commit 0ca1cfc (flow
inputs equal to release 1.0's commit d969ba1), beside the locked limits, with ``make gds NUM_CORES=8`` (synthesis
to the timing ECO and the GDS, 121 minutes, with other runs on the machine). The clone was then brought to main for
the hand-off SDC. ``flow/checks.mk``, a prerequisite of the ECO's result, had gained only the hand-off SDC target,
so the ECO's result was kept (its date set after the pull) rather than built again. Then:

1. ``make signoff`` at dd8fc72: the first hand-off SDC session stopped (the flow's Liberty reader unsets the
   global ``corner``), so the Liberty views were missing and sign-off failed only ``rebuilt``.
2. ``make signoff`` at b4fc8e8: views built, **SIGNOFF PASS** (29 passed; not applicable: frozen, antenna, levels,
   faults, record), congestion, own checks and their failure tests passed. ``runs/signoff.csv`` is byte for byte
   the committed one, so every figure equals signoff_7's (release 1.0). The new SDC check failed: its reading of
   plain SDC took braced names for Tcl (``$_DFF_P_``, bus indices), and the shift files did not match sign-off.
3. ``make views`` at 13bf451 and 0860182: a trial that gave the shift files the functional mode's register, as in
   sign-off's shift sessions. A plain STA session then found no path from ``scan_in`` (shift setup read +9,120.83
   ps against +6,534.60), so the trial was dropped (2663274).
4. ``make views`` at 2663274: view check PASS, hand-off SDC check PASS, and every failure test failed on its
   fault. The LEF and both Liberty files are byte for byte the committed ones of release 1.0.

The check's output (``runs/excerpts/signoff_8_check_sdc.txt``)::

    mode   corner  setup ps  sign-off   hold ps  sign-off  file
    func   SS          4.28      4.30     27.56     27.60  snowstorm_che_func_ss.sdc
    func   FF        197.68    197.70      4.85      4.80  snowstorm_che_func_ff.sdc
    shift  SS       6532.17   6534.60     41.88     27.60  snowstorm_che_shift_ss.sdc
    shift  FF       6693.70   6693.50     17.28      4.80  snowstorm_che_shift_ff.sdc
    note: shift/SS: not compared within 1 ps: the port delays count from weight_gen/cordic_y[6][15]$_DFF_P_/CLK,
      sign-off's session counted them from weight_gen/weight_row[5].weight_column[6].entry[5]$_DFF_P_/CLK, ...
      (setup -2.43 ps, hold +14.28 ps against sign-off)
    note: shift/FF: ... from ingress/start_idle_q$_DFF_P_/CLK, sign-off's ... from ingress/cfg_wt_data[23]$_DFF_P_/CLK,
      ... (setup +0.20 ps, hold +12.48 ps against sign-off)
    Hand-off SDC check: PASS, 4 files read, 2 with sign-off's reference register and within 1 ps of sign-off, 2 with
      another register (see the notes)

Sign-off's timing reports give 0.1 ps (4 decimals in ns), so the functional rows differ by rounding only. The
shift rows are not compared: each session picks the register nearest the mean clock arrival as it times it, and
sign-off's shift sessions picked the functional mode's registers. Why a plain session of the flow picks others in
the shift mode is not established. The shift files are therefore more optimistic than sign-off at ``scan_in`` by
up to 12.5 ps of hold at FF; this stays open (README).

Failure tests (``make test-check-views``): the check failed on an SDC with ``source /opt/signoff/sdc.tcl`` added
(its static reading, and the STA session, which could not read the file behind the private mount), and on one
with a 1,000 ps clock period (the period, and setup +293.46 against +197.70 ps).

The release run on this build is ``runs/release_8.rst`` (SIGNOFF PASS).
