.. ===========================================================================
.. runs.rst : table of the runs that decided something
.. ===========================================================================

=========
Runs
=========

Each run that decided something has a record beside this table. Slacks are
at the slow corner with 5% derates and 0.3 ns setup uncertainty, and hold is
the worst over the corners run. Placed figures use ideal clocks and wires
estimated from placement; routed figures come from the sign-off command's
extraction.

===== ========== =========== ========== ========== ========== ========== ======== ============== =========
Run   Commit     Stage       WNS (ns)   TNS (ns)   Hold (ns)  Overflow   DRC      Cell area um2  Record
===== ========== =========== ========== ========== ========== ========== ======== ============== =========
R01   5d0c56b    placement   +0.113     0          -0.60      not run    not run  692,243        r01
R02   2738027    placement   +0.663     0          -0.585     not run    not run  641,656        r02
R03   2738027    sign-off    +0.666     0          +0.036     0          0        801,462        r03
R04   86a326a    sign-off    +0.396     0          +0.045     0          0        803,155        r04
R05   2befbb0    sign-off    +0.396     0          +0.045     0          0        803,155        r04
R06   876af8a    sign-off    +0.430     0          +0.045     0          0        809,157        r06
R07   7cb2cd0    sign-off    +1.143     0          +0.119     0          0        821,475        r07
R08   5d6327b    release     +1.143     0          +0.119     0          0        821,475        r08
R09   66ea3ed    ECO 1       +1.143     0          +0.119     0          0        821,666        r09
R10   873a1e5    ECO 2       +1.143     0          +0.119     0          0        821,698        r10
R11   5d11089    release     +1.116     0          +0.129     0          0        850,313        r11
R12   09c68d2    release     +1.049     0          +0.123     0          0        846,813        r12
R13   407da71    release     +1.169     0          +0.138     0          0        858,574        r13
R14   6664c35    release     +1.169     0          +0.138     0          0        858,574        r14
===== ========== =========== ========== ========== ========== ========== ======== ============== =========

R01 and R02 give the synthesized cell area, R03 and R04 the placed area with
scan flops, clock tree and repair buffers. Placed hold is before the clock
tree, where it is not yet repaired. R03's layout used the flow settings that
commit 09402e1 holds; R04's layout is the frozen RTL with those settings,
judged by the configuration of commit 86a326a, and R04 is the first
SIGNOFF PASS. R05 repeats R04 from a clean checkout with equal figures. R06
is the RTL with P2 symbol tags (after the freeze, for two review findings)
laid out with the planned clock trunk, judged with its own commit. R07 adds the ECO stage on the detailed routes, the flow's extraction as
sign-off's, the SRAM views with their load limit and buffers at the pins,
on the RTL with the ring's reset values (finding F5). R08 is release 1.0:
a clean checkout built with ``make signoff`` and judged with ``--release``,
on the same layout as R07. R09 is ECO 1 (finding F13) patched onto R08's
layout, judged by its own configuration, and release 1.1. R10 is ECO 2
(finding F14) patched onto R09's layout, judged the same way, and release
1.2. R11 is release 2.0: the RTL with F13 to F16 fixed, laid out again with
planned reset trees and spare cells, and the metal-only rehearsal on a
scratch base. R12 is release 3.0: the same function with 81 clock
gates, laid out again with the gates placed by their registers, the
workload at 16.55 mW against R11's 44.79 mW, and the rehearsal rebuilt on
it. R13 is release 3.1: the P2 numbering mended (finding F18) and laid out
again with the same flow; its sign-off stayed open on the testbench's ring
run, which expected release 3.0's status for one malformed symbol. R14
signs off R13's layout unchanged with that expectation corrected: both
final DEFs equal to R13's, SIGNOFF PASS for the block and the rehearsal.
