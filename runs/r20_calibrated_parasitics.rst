.. ===========================================================================
.. r20_calibrated_parasitics.rst : estimates fitted to the kit extraction
.. ===========================================================================

================================================
r20 Parasitic estimates fitted to the extraction
================================================

1. Cause
========

Run r19 met setup within 0.05 ns and hold with 0.08 ns to spare at global
route, and then missed setup by 1.835 ns and hold by 0.118 ns at sign-off.
Its libraries were ruled out first. The final database of r19, timed with
sign-off's extraction, reads -1.835 ns with the Liberty files that sign-off
reads and -1.973 ns with the kit's newer files that the flow reads, so the
flow's view of the cells is the more pessimistic one.

The wires were the cause. Each net's routed length on each layer (from the
routed DEF) was set against its capacitance and resistance in the kit-rule
extraction, and fitted by least squares over the 12,059 nets longer than
50 um (flow/scripts/fit_parasitics.py). The fit is given in the following
table against the values that the flow estimated with until now.

=========  ============  ====================  ====================
Layer      Routed um     Fitted fF/um          Flow's value fF/um
=========  ============  ====================  ====================
Metal2     700,362       0.157                 0.169
Metal3     1,225,205     0.182                 0.183
Metal4     568,543       0.179                 0.166
Metal5     728,665       0.211                 0.086
=========  ============  ====================  ====================

Every layer fits 0.44 ohm/um, and each via 20.1 ohm, against estimates of
0.63 to 2.5 ohm/um and 2 ohm a via. Metal5, which carries the long nets
across the spine, was read at 40% of its capacitance. The worst path at
sign-off shows it: a nand4_1 in the lane select drives 205 fF with a slew
of 3.6 ns where the estimate had given it far less load.

2. Fix
======

parasitics.tcl now holds the fitted values. Three more changes went into
the same run, each at a cause that r19 showed:

- Every switching port gets a buffer at placement (buffer_ports, then
  insert_buffer for the inputs under case analysis), 170 in all, in place
  of the repair stage after routing that stalled (r19b).
- repair_antennas inserts jumpers on the global routes before detailed
  routing, since the diodes added after it were joined through Metal3.
  Diodes at this step could not be legalized in the full rows beside the
  SRAM pins (DPL-0036 on 31 cells in run r20a), so they stay after routing.
- The setup margin of repair at global route is 0.10 ns (from 0.05).

3. Check of the fit on run r19
==============================

The global route of r19 (5_1_grt.odb) was routed again in a scratch session
and timed with both sets of values, at both corners.

=======================  ==========  ==========  ===================  ========
Figure                   Old values  New values  Kit extraction, r19  Sign-off
=======================  ==========  ==========  ===================  ========
Setup WNS                -0.062 ns   -0.935 ns   -1.289 ns            -1.835 ns
Setup TNS                -0.46 ns    -27.0 ns    -46.6 ns             -100.3 ns
Hold WNS                 +0.008 ns   -0.122 ns   -0.169 ns            -0.118 ns
Slew and capacitance     9 pins      35 pins     48 pins              102 pins
=======================  ==========  ==========  ===================  ========

The new values close about 70% of the setup gap, and the hold miss at the
SRAM write data is seen at global route. The remaining gap is the detours
and pin access of the detailed routes, which the global routes don't carry.
The kit-extraction column comes from route_repair_before.txt of run r19b,
which reads the routed checkpoint with the flow's libraries; sign-off reads
the final database.

4. Runs
=======

Both runs were made from a clean clone of the repository up to global
route, r20a at commit 6f59eef and r20b at commit b7aea2d. In run r20a the average net's vias (0.061 a um) were folded into the layer
resistance, 1.67 ohm/um. That made a 1.3 mm write-data net read 2.2 kOhm,
and 45 SRAM input pins kept slew misses after repair (0.69 ns at A_DIN[22]
of bank_r1_c0 against 0.38). Run r20b keeps each via at 20 ohm instead,
which matches the long nets, where vias are few. Its figures at global route
are given in the following table.

===========================  ==========  ==========  ==========
Figure at global route       r19         r20a        r20b
===========================  ==========  ==========  ==========
Setup WNS                    -0.048 ns   +0.007 ns   -0.039 ns
Setup TNS                    -0.062 ns   0.0 ns      -0.048 ns
Hold WNS                     +0.080 ns   +0.080 ns   +0.034 ns
Slew and capacitance misses  --          45          2
Overflow                     0           0           0
Antenna nets after jumpers   --          78          49
Skew at the flops            --          0.543 ns    0.476 ns
Placed standard cells        54,866      55,208      54,932
===========================  ==========  ==========  ==========

If the gap of section 3 holds, setup at sign-off would be about -0.4 ns,
still a miss, against -1.835 ns for r19. The two slew misses are A_ADDR[0] and A_ADDR[3] of
bank_r1_c0 (0.66 ns against 0.60). The antenna count is the global
router's own estimate with a margin of 30%.

5. Not done
===========

Detailed routing of r20b reached zero violations in 13 iterations, about
47 minutes after it started (36,655, 19,135 and 17,728 violations in the
first three, close to r19's 36,477, 20,105 and 18,589). The antenna check
after it found 66 nets over the ratio, against 88 at the same point of
r19, and the first round of diodes was still routing when this pass ended.
The stage did not finish, so the sign-off figures in the README still come
from run r19 (flow of commit 51cc1c2). The flow at the present commit has not been routed to the end,
and the records of sections 3 and 4 are all that it has shown.
