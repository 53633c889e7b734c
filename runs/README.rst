Runs
====

Each run that decided something has a row here, and a record where it
changed the design or the flow. WNS and hold are the worst setup slack at SS
and the worst hold slack at FF, in ps. Overflow is the global router's, and
DRC counts the detailed router's markers. Area is the standard-cell area in
um2. A dash marks a figure that the run did not produce.

=====  =======  =========  ====================  ======  ======  =====  ========  ===  ======  ===========================
Run    Commit   Level      Stage reached         WNS     TNS     Hold   Overflow  DRC  Area    Record
=====  =======  =========  ====================  ======  ======  =====  ========  ===  ======  ===========================
T1     4d7674c  slice      synthesis, L = 3..5   -59     -       -      -         -    4,544   trial_netlist.rst
T2     1bcd4c2  top        synthesis             +139    -       -      -         -    1,934   trial_netlist.rst
T3     0fcd1c0  both       synthesis, final      -46     -       -      -         -    4,744   trial_netlist.rst
P1     66279c7  both       detailed placement    +8      0       -      -         -    3,562   trial_netlist.rst
L1     4fa8bd7  slice      GDS                   +32     0       +15    0         0    3,782   first_pass.rst
L1     4fa8bd7  top        GDS                   +55     0       +14    1         0    1,682   first_pass.rst
S1     4fa8bd7  slice      whole sign-off        +39     0       +15    -         0    3,782   first_pass.rst
L2     21b8e68  slice      GDS                   +46     0       +7     0         0    3,648   first_pass.rst
S2     21b8e68  slice      whole sign-off, PASS  +46     0       +7     -         0    3,648   first_pass.rst
L3     0e56d7c  all four   GDS, both revisions   -       -       -      -         0    -       this table
S3     0e56d7c  slice      whole sign-off, PASS  +46     0       +16    -         0    3,617   this table
S4     0e56d7c  slice fin  whole sign-off, PASS  +36     0       +15    -         0    3,858   this table
S5     0e56d7c  top        whole sign-off, FAIL  +87     0       +18    -         0    1,655   top_ir.rst
S6     0e56d7c  top fin    whole sign-off, FAIL  +59     0       +12    -         0    1,661   top_ir.rst
IR1    6bafe6f  top        IR drop only          -       -       -      -         -    -       top_ir.rst
S7     6bafe6f  top        whole sign-off, PASS  +34     0       +17    -         0    1,648   top_ir.rst
S8     6bafe6f  top fin    whole sign-off, PASS  +26     0       +13    -         0    1,672   top_ir.rst
C1     6bafe6f  both       project checks, base  +46     0       +16    -         -    -       this table
C2     6bafe6f  both       project checks, fin   +36     0       -4.6   -         -    -       this table
E1     5324c36  top fin    ECO alone, test SDC   +26     0       +22    -         0    1,840   eco_hold.rst
L4     9cd3b6e  all four   GDS, both revisions   -       -       -      -         0    -       clock_balance.rst
S9     558664a  slice      whole sign-off, PASS  +39     0       +16    -         0    3,634   this table
S10    558664a  slice fin  whole sign-off, FAIL  +28     0       +18    -         0    3,896   this table
A1-A4  dc176af  top, both  GDS, flat timing      -       -       -      -         0    -       clock_balance.rst
R1     dc176af  slice      make signoff, PASS    +39     0       +16    -         0    3,634   closure.rst
R1     dc176af  top        make signoff, PASS    +80     0       +13    -         0    1,601   closure.rst
R1     dc176af  slice fin  make signoff, PASS    +28     0       +18    -         0    3,896   closure.rst
R1     dc176af  top fin    make signoff, PASS    +59     0       +13    -         0    1,666   closure.rst
C3     dc176af  both       project checks, PASS  +28     0       +13    -         -    -       this table
H1     d05b6fe  both       hand-off views        -       -       -      -         -    -       this table
CI1    3e6838a  both       CI, clean clone       -       -       -      -         -    -       this table
RL1    884b2f1  slice      release bars, PASS    +39     0       +16    -         0    3,634   this table
RL2    884b2f1  top        release bars, PASS    +80     0       +13    -         0    1,601   this table
RL3    884b2f1  slice fin  release bars, PASS    +28     0       +18    -         0    3,896   this table
RL4    884b2f1  top fin    release bars, PASS    +59     0       +13    -         0    1,666   this table
CI2    884b2f1  both       CI, clean clone       -       -       -      -         -    -       this table
RL5    3196af9  slice      release bars, PASS    +39     0       +16    -         0    3,634   this table
RL6    3196af9  top        release bars, PASS    +80     0       +13    -         0    1,601   this table
RL7    3196af9  slice fin  release bars, PASS    +28     0       +18    -         0    3,896   this table
RL8    3196af9  top fin    release bars, PASS    +59     0       +13    -         0    1,666   this table
CI3    3196af9  both       CI, clean clone       -       -       -      -         -    -       this table
RL9    2d84694  slice      release bars, PASS    +39     0       +16    -         0    3,634   this table
RL10   2d84694  top        release bars, PASS    +80     0       +13    -         0    1,601   this table
RL11   2d84694  slice fin  release bars, PASS    +28     0       +18    -         0    3,896   this table
RL12   2d84694  top fin    release bars, PASS    +59     0       +13    -         0    1,666   this table
CI4    2d84694  both       CI, clean clone       -       -       -      -         -    -       this table
G0     79f0054  slice gr   GDS, 909 ps           -2      -2      +16    0         0    3,881   grade_1100.rst
G1     79f0054  slice gr   GDS, 909 ps           +42     0       +11    0         0    3,894   grade_1100.rst
SG1    79f0054  slice gr   whole sign-off, FAIL  +47     0       +13    -         0    3,894   grade_1100.rst
T-E    79f0054  top gr     global route          -24     -82     -      0         -    -       grade_1100.rst
T-K    79f0054  top gr     global route          +10     0       -      0         -    -       grade_1100.rst
G2     4ac5a70  slice gr   GDS, 909 ps           +44     0       +8     0         0    3,805   grade_1100.rst
G3     4ac5a70  slice gr   GDS, 909 ps           +47     0       +2     0         0    3,833   grade_1100.rst
G4     4ac5a70  slice gr   GDS, 909 ps           +43     0       +6     0         0    3,781   grade_1100.rst
SG4    4ac5a70  slice gr   whole sign-off, FAIL  +48     0       +7     -         0    3,781   grade_1100.rst
ST1    4ac5a70  top gr     whole sign-off, FAIL  -4      -14     +9     -         0    1,659   grade_1100.rst
T-Q    5ec0d6c  top gr     GDS, 909 ps           +42     0       +17    0         0    1,598   grade_1100.rst
ST2    5ec0d6c  top gr     whole sign-off, FAIL  +54     0       +6     -         0    1,598   grade_1100.rst
E2     fc7068f  top fin    ECO alone, test SDC   +45     0       +0     -         0    1,669   eco_hold.rst
CI5    fc7068f  all        CI, clean clone       -       -       -      -         -    -       this table
R2     04ea814  all six    make signoff, stop    -       -       -      -         -    -       this table
G5     e953759  slice gr   GDS, 909 ps           +38     0       +11    0         0    3,797   grade_1100.rst
R3     356ed13  slice gr   make signoff, PASS    +36     0       +10    -         0    3,797   grade_1100.rst
R3     356ed13  top gr     make signoff, FAIL    +54     0       +14    -         5    1,627   grade_1100.rst
T-S    5863d0f  top gr     GDS, 909 ps           +44     0       +18    0         0    1,628   grade_1100.rst
R4     5863d0f  slice gr   make signoff, PASS    +36     0       +10    -         0    3,797   grade_1100.rst
R4     5863d0f  top gr     make signoff, PASS    +61     0       +16    -         0    1,628   grade_1100.rst
C4     5863d0f  grade      project checks, PASS  +21     0       +10    -         -    -       this table
H2     5863d0f  all three  hand-off views        -       -       -      -         -    -       this table
RL13   27ef66b  slice      release bars, PASS    +39     0       +16    -         0    3,634   this table
RL14   27ef66b  top        release bars, PASS    +80     0       +13    -         0    1,601   this table
RL15   27ef66b  slice fin  release bars, PASS    +28     0       +18    -         0    3,896   this table
RL16   27ef66b  top fin    release bars, PASS    +59     0       +13    -         0    1,666   this table
RL17   27ef66b  slice gr   release bars, PASS    +36     0       +10    -         0    3,797   this table
RL18   27ef66b  top gr     release bars, PASS    +61     0       +16    -         0    1,628   this table
CI6    27ef66b  all        CI, clean clone       -       -       -      -         -    -       this table
CI7    d5e4aec  all        CI, clean clone       -       -       -      -         -    -       this table
SP1    62b88b1  slice fin  whole sign-off, PASS  +47     0       +15    -         0    3,932   eco_readback.rst
SP1    62b88b1  top fin    whole sign-off, rec.  +59     0       +11    -         0    1,765   eco_readback.rst
SP1    62b88b1  slice gr   whole sign-off, PASS  +40     0       +8     -         0    3,835   eco_readback.rst
SP1    62b88b1  top gr     whole sign-off, rec.  +57     0       +4     -         0    1,717   eco_readback.rst
E1     e77e762  rb fin     whole sign-off, FAIL  -       -       -      -         0    1,765   eco_readback.rst
E1     e77e762  rb gr      whole sign-off, FAIL  -       -       -      -         0    1,717   eco_readback.rst
SP2    163b019  top fin    whole sign-off, rec.  +57     0       +16    -         0    1,776   eco_readback.rst
SP2    163b019  top gr     whole sign-off, rec.  +44     0       +0     -         0    1,733   eco_readback.rst
E3     15c99f8  tops rb    whole sign-off, rec.  +56     0       +0     -         0    -       eco_readback.rst
R5     2049de5  slice      make signoff, PASS    +39     0       +16    -         0    3,634   this table
R5     2049de5  top        make signoff, PASS    +80     0       +13    -         0    1,601   this table
R5     2049de5  slice fin  make signoff, PASS    +47     0       +15    -         0    3,932   eco_readback.rst
R5     2049de5  top fin    make signoff, PASS    +57     0       +16    -         0    1,776   eco_readback.rst
R5     2049de5  rb fin     make signoff, PASS    +56     0       +17    -         0    1,776   eco_readback.rst
R5     2049de5  slice gr   make signoff, PASS    +40     0       +8     -         0    3,835   eco_readback.rst
R5     2049de5  top gr     make signoff, PASS    +44     0       +0     -         0    1,733   eco_readback.rst
R5     2049de5  rb gr      make signoff, PASS    +44     0       +0     -         0    1,733   eco_readback.rst
C5     2049de5  all five   project checks, PASS  -       -       -      -         -    -       this table
H3     2049de5  all five   hand-off views        -       -       -      -         -    -       this table
RL19   af39b5d  slice      release bars, PASS    +39     0       +16    -         0    3,634   this table
RL20   af39b5d  top        release bars, PASS    +80     0       +13    -         0    1,601   this table
RL21   af39b5d  slice fin  release bars, PASS    +47     0       +15    -         0    3,932   this table
RL22   af39b5d  top fin    release bars, PASS    +57     0       +16    -         0    1,776   this table
RL23   af39b5d  rb fin     release bars, PASS    +56     0       +17    -         0    1,776   this table
RL24   af39b5d  slice gr   release bars, PASS    +40     0       +8     -         0    3,835   this table
RL25   af39b5d  top gr     release bars, PASS    +44     0       +0     -         0    1,733   this table
RL26   af39b5d  rb gr      release bars, PASS    +44     0       +0     -         0    1,733   this table
CI8    af39b5d  all        CI, clean clone       -       -       -      -         -    -       this table
N0     e50925d  top fin    GDS, trial            +58     0       +8     1         0    1,572   top_repair.rst
N2     32cb5f5  top fin    GDS, trial            +78     0       +4     1         0    1,306   top_repair.rst
N8     317af94  top fin    GDS, trial            +70     0       +3     65        0    1,302   top_repair.rst
N10    b790253  top fin    GDS, trial            +104    0       +5     29        0    1,290   top_repair.rst
NG0    e50925d  top gr     GDS, trial            +33     0       +3     1         0    1,562   top_repair.rst
NG1    32cb5f5  top gr     GDS, trial            +40     0       +5     1         0    1,304   top_repair.rst
V1     59d9d5f  slice fin  GDS, trial            +31     0       +4     -         0    3,928   recovery.rst
V1     59d9d5f  top fin    GDS, trial            +47     0       +4     -         0    1,683   recovery.rst
V3     e50925d  top fin    GDS, trial            +58     0       +8     -         0    1,572   recovery.rst
V5     5936142  slice fin  GDS, trial            +38     0       +6     -         0    3,921   recovery.rst
V5     5936142  top fin    GDS, trial            +57     0       +4     -         0    1,549   recovery.rst
V9     b06b05c  slice fin  GDS, trial            +35     0       +7     -         0    3,728   recovery.rst
V9     b06b05c  top gr     GDS, trial            -2      -       +8     -         0    1,512   recovery.rst
V11    04fa5bf  top gr     GDS, trial            +24     0       +6     -         0    1,529   recovery.rst
P9     d811170  slice fin  GDS, slack only       +42     0       +12    -         0    3,765   recovery.rst
P9     d811170  top fin    GDS, slack only       +41     0       +6     -         0    1,297   recovery.rst
P9     d811170  slice gr   GDS, slack only       +16     0       +6     -         0    3,770   recovery.rst
P9     d811170  top gr     GDS, slack only       +85     0       +12    -         0    1,314   recovery.rst
H4     d811170  all five   hand-off views        -       -       -      -         -    -       this table
R6     2595a08  slice fin  make signoff, PASS    +42     0       +12    -         0    3,765   recovery.rst
R6     2595a08  top fin    make signoff, PASS    +41     0       +6     -         0    1,297   recovery.rst
R6     2595a08  rb fin     make signoff, PASS    +40     0       +6     -         0    1,297   recovery.rst
R6     2595a08  slice gr   make signoff, PASS    +16     0       +6     -         0    3,770   recovery.rst
R6     2595a08  top gr     make signoff, PASS    +85     0       +12    -         0    1,314   recovery.rst
R6     2595a08  rb gr      make signoff, FAIL    +85     0       +12    -         0    1,314   recovery.rst
C6     2595a08  all five   project checks, PASS  -       -       -      -         -    -       this table
R7     b834f0f  slice      make signoff, PASS    +39     0       +16    -         0    3,634   this table
R7     b834f0f  top        make signoff, PASS    +80     0       +13    -         0    1,601   this table
R7     b834f0f  slice fin  make signoff, PASS    +42     0       +12    -         0    3,765   recovery.rst
R7     b834f0f  top fin    make signoff, PASS    +41     0       +6     -         0    1,297   recovery.rst
R7     b834f0f  rb fin     make signoff, PASS    +41     0       +6     -         0    1,297   recovery.rst
R7     b834f0f  slice gr   make signoff, PASS    +16     0       +6     -         0    3,770   recovery.rst
R7     b834f0f  top gr     make signoff, PASS    +85     0       +12    -         0    1,314   recovery.rst
R7     b834f0f  rb gr      make signoff, PASS    +84     0       +13    -         0    1,314   recovery.rst
C7     b834f0f  all five   project checks, PASS  -       -       -      -         -    -       this table
CI9    0da4c93  all        CI, clean clone       -       -       -      -         -    -       this table
RL27   e8f418b  slice      release bars, PASS    +39     0       +16    -         0    3,634   this table
RL28   e8f418b  top        release bars, PASS    +80     0       +13    -         0    1,601   this table
RL29   e8f418b  slice fin  release bars, PASS    +42     0       +12    -         0    3,765   this table
RL30   e8f418b  top fin    release bars, PASS    +41     0       +6     -         0    1,297   this table
RL31   e8f418b  rb fin     release bars, PASS    +41     0       +6     -         0    1,297   this table
RL32   e8f418b  slice gr   release bars, PASS    +16     0       +6     -         0    3,770   this table
RL33   e8f418b  top gr     release bars, PASS    +85     0       +12    -         0    1,314   this table
RL34   e8f418b  rb gr      release bars, PASS    +84     0       +13    -         0    1,314   this table
IE1    907ad8a  both fin   IR estimate, R7       -       -       -      -         -    -       ir_estimate.rst
IE2    907ad8a  both fin   IR estimate variants  -       -       -      -         -    -       ir_estimate.rst
K1     6b8ccb3  slice cmp  GDS, trial            -       -       -      0         0    -       compact.rst
K1     6b8ccb3  top cmp    GDS, trial            -       -       -      27        1    -       compact.rst
K2     6b8ccb3  top cmp    GDS, trial            -       -       -      13        0    -       compact.rst
K3     ef6df7d  slice cmp  whole sign-off, rec.  +38.6   0       +12.6  -         0    -       compact.rst
K3     ef6df7d  top cmp    GDS, part sign-off    +86.3   0       +10.1  1         0    -       compact.rst
K4     ef6df7d  slice cmp  GDS, part sign-off    +33.3   0       +8.8   -         -    -       compact.rst
K4     ef6df7d  top cmp    clock check, FAIL     +29.5   0       +6.3   -         -    -       compact.rst
K5     566ef23  slice cmp  GDS, part sign-off    +41.9   0       +9.8   -         -    -       compact.rst
K5     566ef23  top cmp    GDS, part sign-off    +86.4   0       +9.6   -         -    -       compact.rst
K6     20dd7db  slice cmp  GDS, trial            -       -       -      3         0    -       compact.rst
K6     20dd7db  top cmp    GDS, trial            -       -       -      3         0    -       compact.rst
K7     d288ccb  slice cmp  GDS, part sign-off    +34.9   0       +9.2   3         0    -       compact.rst
K7     d288ccb  top cmp    GDS, part sign-off    +84.1   0       +11.9  2         0    -       compact.rst
R8     d288ccb  slice      make signoff, PASS    +39     0       +16    -         0    3,634   this table
R8     d288ccb  top        make signoff, PASS    +80     0       +13    -         0    1,601   this table
R8     d288ccb  slice cmp  make signoff, PASS    +35     0       +9     -         0    3,749   compact.rst
R8     d288ccb  top cmp    make signoff, PASS    +84     0       +12    -         0    1,286   compact.rst
R8     d288ccb  slice fin  make signoff, PASS    +42     0       +12    -         0    3,765   recovery.rst
R8     d288ccb  top fin    make signoff, PASS    +41     0       +6     -         0    1,297   recovery.rst
R8     d288ccb  rb fin     make signoff, PASS    +41     0       +6     -         0    1,297   recovery.rst
R8     d288ccb  slice gr   make signoff, PASS    +16     0       +6     -         0    3,770   recovery.rst
R8     d288ccb  top gr     make signoff, PASS    +85     0       +12    -         0    1,314   recovery.rst
R8     d288ccb  rb gr      make signoff, PASS    +84     0       +13    -         0    1,314   recovery.rst
C8     d288ccb  all six    project checks, PASS  -       -       -      -         -    -       this table
CI11   5de365b  CI         make ci, 22 of 23     -       -       -      -         -    -       this table
RL35   d3fc946  slice      release bars, PASS    +39     0       +16    -         0    3,634   this table
RL36   d3fc946  top        release bars, PASS    +80     0       +13    -         0    1,601   this table
RL37   d3fc946  slice fin  release bars, PASS    +42     0       +12    -         0    3,765   recovery.rst
RL38   d3fc946  top fin    release bars, PASS    +41     0       +6     -         0    1,297   recovery.rst
RL39   d3fc946  slice gr   release bars, PASS    +16     0       +6     -         0    3,770   recovery.rst
RL40   d3fc946  top gr     release bars, PASS    +85     0       +12    -         0    1,314   recovery.rst
RL41   d3fc946  slice cmp  release bars, PASS    +35     0       +9     -         0    3,749   compact.rst
RL42   d3fc946  top cmp    release bars, PASS    +84     0       +12    -         0    1,286   compact.rst
M1     d2623e9  both       mutant proofs, FAIL   -       -       -      -         -    -       mutants.rst
CI12   a3f2ed4  CI         make ci, 23 of 23     -       -       -      -         -    -       this table
H5     7641142  all six    hand-off views        -       -       -      -         -    -       this table
RL43   7641142  slice      release bars, PASS    +39     0       +16    -         0    3,634   this table
RL44   7641142  top        release bars, PASS    +80     0       +13    -         0    1,601   this table
RL45   7641142  slice fin  release bars, PASS    +42     0       +12    -         0    3,765   recovery.rst
RL46   7641142  top fin    release bars, PASS    +41     0       +6     -         0    1,297   recovery.rst
RL47   7641142  rb fin     release bars, PASS    +41     0       +6     -         0    1,297   recovery.rst
RL48   7641142  slice gr   release bars, PASS    +16     0       +6     -         0    3,770   recovery.rst
RL49   7641142  top gr     release bars, PASS    +85     0       +12    -         0    1,314   recovery.rst
RL50   7641142  rb gr      release bars, PASS    +84     0       +13    -         0    1,314   recovery.rst
RL51   7641142  slice cmp  release bars, PASS    +35     0       +9     3         0    3,749   compact.rst
RL52   7641142  top cmp    release bars, PASS    +84     0       +12    2         0    1,286   compact.rst
C9     7641142  all six    project checks, PASS  -       -       -      -         -    -       this table
=====  =======  =========  ====================  ======  ======  =====  ========  ===  ======  ===========================

Synthesis slack is the synthesis tool's own figure with ideal clocks. P1's
row is the final revision's slice. S1's slack is the sign-off command's,
with parasitics extracted from the routed slice.

"fin" marks the final revision. S3 to S8 ran with the sign-off command's
own parasitics of the routed layout, one configuration each. S5 started
before the slice's own run had finished, so it counted the slices with no
power and failed its levels check. C1 and C2 are the project's own checks
(``make checks``) on the layouts of S3, S4, S7 and S8: scan shift, four-state
reset, flat timing across the hierarchy, port-register clock arrival, SLVT
share, utilization, channels and latency. Their slack is the flat timing's,
setup at SS and hold at the worse of SS and FF. C1 passed every check. C2
failed flat hold (-4.6 ps at SS, -1.0 ps at FF) and port-register arrival
(+35.9 ps against 30) in the final revision's top, whose clock tree has one
level more than the base's and clocks the top's registers about 24 ps after
the slices'. Both misses stand in ``signoff/pending``.

E1 ran the ECO stage alone on a copy of the final revision's top from C2,
with test constraints that move the west inputs' hold budget to the flat
timing's reference. Its slack is the top's own under those constraints,
from the extraction after the ECO. The same run timed the top flat with its
slices and found hold met, +48 ps at SS and +16 ps at FF.

L4 rebuilt every level of both revisions at the start of the closure work,
on a new machine, and gave the "before" figures of the clock balance. S9
and S10 signed off the slices after the clock script had changed how their
memories are fed. S10 failed only its record check, because the committed
figures of the final slice came from a run before the scan enable's slew
fix. A1 to A4 are the four attempts at the top's clock balance, each a
layout of both revisions timed flat on the layout's own extraction.

R1 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
dc176af, with ``build/`` an empty link under ``/var/cache``, layout pinned
to 8 threads and each sign-off run to 6. It took 30 min 13 s: 4.5 minutes of
layout for both revisions, 24 of sign-off with the two revisions side by
side, and 2 of project checks. Every configuration gave SIGNOFF PASS, and
``runs/signoff.csv`` holds its figures. Its layouts are identical to the
ones that ``make layout`` and ``make leak-layout`` build from that commit.
C3 is the project's checks in the same run, all of which passed:

=====================  ==============================================  ==============================================
Check                  Base                                            Final
=====================  ==============================================  ==============================================
scan shift             PASS, slice and top with its slices             PASS
four-state reset       PASS, RTL and routed netlists                   PASS
flat timing            setup +39.0 ps SS, hold +13.4 ps FF             setup +27.7 ps SS, hold +13.3 ps FF
port-register arrival  within 16.4 ps of the mean of 19,275 registers  within 21.2 ps of the mean of 20,025 registers
SLVT share             7.2% in all                                     6.1% in all
utilization, channels  -                                               53.0%; 8.08 to 8.12 um in both
latency                11 cycles in all 12 bench runs                  11 cycles in all 12 bench runs
=====================  ==============================================  ==============================================

H1 ran ``make handoff`` on R1's layouts and compared the two revisions'
views: the top's LEF has the same size (180.468 by 288.9 um), the same 569
pins on the same layers (M4, M5, and M9 for the supply), and the same
obstructions, and each Liberty view carries the same 573 pins. The clock
pin's insertion delay in the views (``min_clock_tree_path`` to
``max_clock_tree_path`` at zero slew) is:

======  ======================  ======================  ==================
Corner  Base top, ps            Final top, ps           Written at
======  ======================  ======================  ==================
SS      276.7 to 323.3          286.4 to 341.3          0.63 V, 100 C
TT      205.0 to 243.2          212.4 to 252.1          0.70 V, 25 C
FF      163.0 to 198.2          169.6 to 201.4          0.77 V, 0 C
======  ======================  ======================  ==================

Each view was written in a session of its own, with only its corner's
libraries loaded. Paths that touch the register file use its typical-only
Liberty at every corner, so their arcs in the views are estimates.

CI1 is the continuous integration run of the final revision's new steps,
from a clean clone: 17 steps passed in 15 min 20 s. A damaged leakage patch
(a flipped sign) failed it in a scratch clone, in the final revision's
bench, coverage and mutants.

RL1 to RL4 are ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of 884b2f1, the commit that the README's release section then described.
The sign-off command applied its release bars to the four configurations, and
each gave SIGNOFF PASS, its record check included, and the project's checks
passed again. The run took 33 min 26 s, with CI2 running beside it. Its four
routed DEFs are byte for byte those of R1. CI2 is CI from a clean clone of
the same commit: 17 steps passed in 18 min 45 s, slowed by the release run
on the same cores.

RL5 to RL8 repeat RL1 to RL4 from a clean clone of 3196af9, which adds a
leakage run to the final revision's bench (review row CR-5) and changes no
design or layout file. All four configurations gave SIGNOFF PASS under the
release bars, the project's checks passed, and the routed DEFs are again
those of R1. The run took 28 min 42 s. CI3 is CI from a clean clone of the
same commit, beside it: 17 steps passed in 15 min 18 s.

RL9 to RL12 repeat the release runs from a clean clone of 2d84694, whose
extremes run now catches a mutant that had survived (review row CR-9). All
four configurations gave SIGNOFF PASS under the release bars, the
project's checks passed, and the routed DEFs are those of R1. The run took
28 min 26 s. Two control mutants still survive (``valid7`` in the slices,
``start3`` in the tops), as the release notes explain (*Lodos-TU release
notes*, Open at release 1.2). CI4 is CI from a clean clone of the same
commit: 17 steps passed in 15 min 41 s.

The 1.1 GHz grade
-----------------

"gr" marks the grade, whose attempts, trials and their figures are in
``grade_1100.rst``. G0 to G5 are the slice's attempts, each laid out to GDS
in a build folder of its own, with the flow's own extraction. T-E to T-S
are trials of the top, of which the table lists those that decided the
crossing split and the grade's settings. SG1 and SG4 signed off G1 and G4
whole. Both failed only checks that a recorded run or a setting settled:
their record check, and in SG1 the power check, which ran the bench's clock
at 1 ns until the configuration gave the workload the grade's period. ST1
signed off the first grade top, whose reset paths missed by 4.5 ps, and ST2
the top of T-Q on G4's views, which failed only its levels and record
checks. E2 repeated E1's ECO test with the hold repair limited to failing
endpoints.

CI5 is CI from a clean clone of fc7068f, beside other runs: 17 of 18 steps
passed in 17 min 30 s. The slice's function step was stopped by hand after
60 s together with R2's sign-off runs, so it did not run to its end there.
R2 was a recorded run of 04ea814, stopped when G5 changed the grade's
slice. R3 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of 356ed13 in 36 min 56 s. Five configurations gave SIGNOFF PASS and the
project's checks passed on all three builds, but the grade's top failed its
routing and DRC checks on five markers at one slice corner, which T-S
cleared.

R4 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
5863d0f, with ``build/`` an empty link under ``/var/cache``, layout pinned to
8 threads and each sign-off run to 5, the three builds' chains side by side.
It took 34 min 57 s: 5.5 minutes of layout for the three builds, 26.5 of
sign-off and 3 of project checks. All six configurations gave SIGNOFF
PASS, and ``runs/signoff.csv`` holds their figures, the rows of the four
1.0 GHz configurations unchanged. The routed DEFs of both revisions are byte
for byte R1's, and those of the grade are those of G5 and T-S. C4 is the
project's checks on the grade in the same run, all of which passed, as they
did on both revisions:

=====================  ==================================================================
Check                  Grade
=====================  ==================================================================
scan shift             PASS, slice and top with its slices
four-state reset       PASS, RTL and routed netlists
flat timing            setup +21.2 ps SS (``scan_out[12]``), hold +10.2 ps FF
scan-input exception   PASS, every endpoint of the 16 slice ``scan_in`` pins is an SI pin
                       with SE at 0 from ``scan_en``
port-register arrival  within 14.1 ps of the mean of all registers; the slices' registers
                       2.3 to 2.8 ps ahead of the top's at SS
SLVT share             12.6% in all (slice 13.4%, top 6.3%)
utilization, channels  53.3% at the slice's first placement; 8.08 to 8.12 um
=====================  ==================================================================

The quantizer's error register reaches the four slices in flat timing with
137.0, 255.5, 224.5 and 124.3 ps of setup slack at SS, from ``u_slice0`` to
``u_slice3``. H2 ran ``make handoff`` on R4's layouts and compared the
grade's views with the final revision's: the top's LEF has the same size,
the same 569 pins on M4, M5 and M9 and the same obstructions, the slice's
LEF the same 361 pins, and every Liberty view the same pins. The grade's
top views give a clock insertion of 289.2 to 336.5 ps at SS, 214.5 to
247.8 ps at TT and 170.9 to 197.2 ps at FF.

RL13 to RL18 are ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of 27ef66b, the release commit of release 1.1. All six configurations gave
SIGNOFF PASS under the release bars, their record checks included, and the
project's checks passed on all three builds. The six routed DEFs are byte
for byte those of R4, and so the 1.0 GHz ones those of R1. The run took
37 min 37 s, with CI6 beside it. CI6 is CI from a clean clone of the same
commit: all 18 steps passed in 19 min 16 s, the grade's early sign-off in
105 s.

SP1 to E3 are the attempts of release 1.2 (``eco_readback.rst``). "rb" marks a
readback top ("tops rb" both), and "rec." a whole sign-off that passed every check but the
record check, whose figures then predated the spares. E1's readback
sign-offs were stopped after their electrical check had failed, so their
slack figures were not written.

R5 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
2049de5, with ``build/`` an empty link to a cache folder outside the checkout
and the layout stages at 8 threads. It took 65 min 35 s, rebuilt every level
of the base and final revisions, the grade and both readback tops to GDS,
and gave SIGNOFF PASS on all eight configurations, ``[frozen]`` with
``base_layers`` and both equivalence checks of the readback tops included.
The base revision's DEFs came out byte for byte those of release 1.0
(``lodos_slice`` 2276d339, ``lodos_tu`` 658bec40, by SHA-256). C5 is the
project's checks in the same run, on all five builds: 0 of 8 failed.

==========================  =====================================================================
Configuration               R5 verdict
==========================  =====================================================================
``lodos_slice``             PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults N/A
``lodos_tu``                PASS, 29 passed; frozen, antenna, rebuilt, faults N/A
``lodos_slice_leak``        PASS, 29 passed; antenna, rebuilt, levels, faults N/A
``lodos_tu_leak``           PASS, 30 passed; antenna, rebuilt, faults N/A
``lodos_tu_readback``       PASS, 30 passed, frozen with base_layers among them; antenna,
                            rebuilt, faults N/A
``lodos_slice_1100``        PASS, 29 passed; antenna, rebuilt, levels, faults N/A
``lodos_tu_1100``           PASS, 30 passed; antenna, rebuilt, faults N/A
``lodos_tu_1100_readback``  PASS, 30 passed, frozen with base_layers among them; antenna,
                            rebuilt, faults N/A
==========================  =====================================================================

The kit has no antenna rules, no configuration lists a rebuilt view or a
fault, and the record check is not applicable in a recording run, which
writes ``signoff.csv``.

=====================  ==============================================================
Check                  R5
=====================  ==============================================================
scan shift             PASS on all five builds, slices and tops
four-state reset       PASS, RTL of the base, final and readback revisions and every
                       routed netlist
flat timing            setup at SS +39.0 (base), +46.8 (final and readback), +15.9
                       (grade) and +28.2 ps (grade readback); hold at FF +13.4, +14.9,
                       +6.7 and +6.5 ps
readback tap pins      45 pins in each readback top, setup +554.6 ps and +492.9 ps at
                       least, the top's part 206.8 ps and 172.3 ps at most
port-register arrival  within 18.4 ps of the mean of all registers in every build
SLVT share             7.2% (base), 5.9% (final, readback), 11.6% (grade, readback)
utilization, channels  52.9% and 53.3% at the first placement, spares left out;
                       8.08 to 8.12 um
latency                11 cycles in every bench run of the base, final and readback
                       revisions
masks                  each readback top differs from its start on M2 to M7 and V1 to
                       V6 only
=====================  ==============================================================

CI7 is CI from a clean clone of d5e4aec, run while two sign-off runs shared
the machine: all 20 steps passed in 22 min 4 s, the readback revision's
function sign-off among them.

H3 ran ``make handoff`` on R5's layouts. Each readback top's LEF has the
size, the 569 pins on M4, M5 and M9 and the obstructions of the top it was
made from, and every Liberty view the same 573 pins; the clock insertion
differs by at most 0.3 ps.

RL19 to RL26 are ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of af39b5d, the release commit of release 1.2. All eight configurations gave
SIGNOFF PASS under the release bars, their record checks against R5's
``signoff.csv`` included (29 to 31 checks passed each), and the project's
checks passed on all five builds. The eight routed DEFs are byte for byte
those of R5, and so the base revision's those of release 1.0. The run took
72 min 30 s, with CI8 beside it. CI8 is CI from a clean clone of the same
commit: all 20 steps passed in 28 min 30 s on the shared machine, the
readback revision's function sign-off in 419 s.

V1 to V11 and P4 to P9 are trial layouts of release 1.3's power and area
recovery, built in a working tree at the commit named (the record *Power and
area recovery* gives what each changed). P9's rows are ``signoff run --only
timing`` on its layouts. H4 is ``make handoff`` on P9's layouts, which R6 and
R7 repeat byte for byte: every view comparison passed, the readback tops'
LEFs identical to their starts and their clock insertion within 0.2 ps.

R6 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 2595a08,
54 min: seven configurations passed and ``lodos_tu_1100_readback`` failed
the slew limit (0.397 ns against 0.32 ns on a settings register's net that
the ECO had joined); the project's checks C6 passed on all five builds. R7
is the same from a clean clone of b834f0f, which fixed the ECO stage's
reach, in 56 min 56 s: SIGNOFF PASS on all eight configurations, the project's
checks C7 passing on all five builds (0 of 9 failed), and the base revision's routed DEF and GDS those of
release 1.0. Its layouts of the final revision and the grade are byte for
byte R6's and P9's. ``signoff.csv`` holds R7's figures. CI9 is CI from a clean
clone of 0da4c93 with nothing else running: all 20 steps passed in 18 min
38 s.

RL27 to RL34 are ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean clone of e8f418b, the release commit of release 1.3, with ``build/``
an empty link to a cache folder. The commit adds to R7's records and
documents (ef4bfab) only the locked limits files of the compact derivative,
and changes no design, flow or record file. All eight configurations gave
SIGNOFF PASS under the release bars, their record checks against R7's
figures included, and the project's checks passed on all five builds (0 of
9 failed). The eight routed DEFs are byte for byte those of R7, so the rows
repeat R7's slack. The run took 76 min 44 s beside other work on the same
machine.

==========================  ==============
Configuration               Checks passed
==========================  ==============
``lodos_slice``             29
``lodos_tu``                30
``lodos_slice_leak``        30
``lodos_tu_leak``           31
``lodos_tu_readback``       31
``lodos_slice_1100``        30
``lodos_tu_1100``           31
``lodos_tu_1100_readback``  31
==========================  ==============

IE1 and IE2 ran the IR drop estimate on R7's final revision, placed and
routed, to compare it with the sign-off (``ir_estimate.rst``).

The compact derivative
----------------------

"cmp" marks the compact derivative. K1 to K7 are its trial layouts, each
built in a working tree at the commit named or just after it, with the
settings that the next commit holds, and the compact derivative's
record (``compact.rst``) gives what each changed and its figures. The rows
here give the figures that decided the next trial. "part sign-off" marks
slack from a sign-off run of part of the checks.

K1 plac6b8ccb3compact slice first and fixed its outline at 64.9%. Its top
overflowed global routing by 35 tracks without the reset branch and by 27
with it, and detailed routing left one M6 spacing fault at slice 2's
corner. K2 moved the M6 channel straps clear of the slices' edges, which
removed the fault, and K3 narrowed the crossing band beside the slices to
2 um, which left one track over. K3's slice passed every sign-off check but
the record check. K4 took the compact's own hold margins and the slices'
input minimums from K3, and its top failed the clock check, because the
memories' clock feeds clocked the top's registers 84 ps late. K5 held those
feeds to the tree's balance. K6 built both levels again, with 3 tracks
over at each level and no detailed-routing fault, and flat timing put its
slices' registers 18 ps after the top's and missed hold at the east link's
outputs by 2.3 ps. K7 aimed the slices 24 ps ahead, and passed the flat
timing, input minimum and clock checks.

R8 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
d288ccb, with ``build/`` an empty link to a cache folder and the layout
stages at 8 threads. Its layouts and sign-off took 75 min 40 s and gave
SIGNOFF PASS on all ten configurations, the eight released ones' routed
DEFs byte for byte R7's and the compact's K7's. The project's checks that
it ran next had passed up to the readback tops' mask comparison when the
shell that ran them was restarted, which stopped them. C8 is ``make
checks`` run again on R8's build, in 15 min 18 s: 0 of 11 checks failed,
the scan, reset, flat timing, clock and scan input checks on all six
builds, the release checks against 1.0 and 1.3, the targets, latency and
mask checks, and the compact's floorplan check. ``signoff.csv`` holds R8's rows for the
compact and R7's, which R8 repeated, for the rest.

Release 1.4's release run, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of d3fc946, was stopped by the same restart while its slices'
sign-off ran, and was started again in the same clone and build at 20:10.
RL35 to RL42 are its verdicts when this table was written: SIGNOFF PASS
under the release bars on the four slices and four tops, the compact's
among them (30 and 31 checks passed). The two readback tops' sign-off and
the project's checks had not ended, and are not recorded. CI11 is
CI from a clean clone of 5de365b, run beside it, so its time is not CI's
alone: 22 of 23 steps passed in 20 min 32 s, the compact's three steps in
95 s. The readback revision's function step failed because the sign-off's
bench could not execute a script that it had just written ("Text file
busy"). That step passed in CI10, and again when run alone in CI11's clone.

CI12 is CI from a clean clone of a3f2ed4 on a quiet machine, started by
``.ci/run`` with an empty HOME: 23 of 23 steps passed in 1,427 s (23 min
47 s), past the 22 minutes that CI may take. The steps' times, in seconds:
function sign-off of the top 223, slice 74, final top 268, final slice 89,
readback top 305; early sign-off of the base slice 77, base top 35, final
slice 85, grade slice 112, compact slice 77; every other step 23 s or less.
The slowest, the readback top's function sign-off, moved into ``make
checks`` after this run, which leaves 1,122 s of CI12's steps in CI.

H5 is ``make handoff`` in a clean clone of 7641142, on the layouts that a
first ``make signoff`` there had built. That run asked for
``SIGNOFF_FLAGS="--release --record"`` together, which the sign-off
refuses ("CI and releases compare figures with the record; write it in a
run of your own"): every configuration ended in SIGNOFF ERROR at once, and
it is no sign-off run. Its twelve routed DEFs are byte for byte those of
release 1.4's release run below. In H5 every view comparison passed,
the compact's two against the final revision's pins, directions and layers
on its own outline; its clock insertion figures are in the integration
notes.

RL43 to RL52 are release 1.4's release run: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone of 7641142, the release
commit of 1.4, with ``build/`` an empty link to a cache folder and only the
hand-off H5 (83 s) running beside it.
It took 79 min 29 s: layouts 13 min 30 s, the ten configurations' sign-off
50 min, the project's checks 16 min. All ten configurations gave SIGNOFF
PASS under the release bars, their record checks against
``runs/signoff.csv`` included, with 29 to 31 checks passed each, and the
project's checks passed on all six builds (run C9: 0 of 12 failed, the
readback top's function sign-off among them). The run's last lines::

    signoff: lodos_slice ended 23:15:06: SIGNOFF PASS lodos_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: lodos_slice_leak ended 23:15:10: SIGNOFF PASS lodos_slice_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: lodos_slice_compact ended 23:15:17: SIGNOFF PASS lodos_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: lodos_slice_1100 ended 23:15:30: SIGNOFF PASS lodos_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: lodos_tu_compact ended 23:35:15: SIGNOFF PASS lodos_tu_compact: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: lodos_tu_leak ended 23:35:50: SIGNOFF PASS lodos_tu_leak: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: lodos_tu ended 23:35:53: SIGNOFF PASS lodos_tu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: lodos_tu_1100 ended 23:36:11: SIGNOFF PASS lodos_tu_1100: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: lodos_tu_readback ended 23:50:58: SIGNOFF PASS lodos_tu_readback: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: lodos_tu_1100_readback ended 23:51:26: SIGNOFF PASS lodos_tu_1100_readback: 31 passed; not applicable: antenna, rebuilt, faults
    checks: 0 of 12 failed
    signoff: every configuration and the project's checks passed

The base revision's routed DEF and GDS are release 1.0's and the final
revision's, the grade's and both readback tops' builds and sign-off inputs
release 1.3's (the checks ``check-release-base`` and
``check-release-final``). The setup and hold slack and cell area of the ten
reports equal R8's rows in ``runs/signoff.csv``. The compact's routed DEFs were not compared with
R8's, whose build is gone with the machine it ran on; they are byte for
byte those of H5's clone. The compact's overflow is the global router's
edges over its adjusted capacity after repair (``runs/compact.rst``).
RL35 to RL42, the interrupted run at d3fc946, are superseded by this run.

Layout pictures
---------------

``lodos_tu.png`` and ``lodos_slice.png`` show the routed top and slice of
the final revision, with its spare cells, from the layouts of run R6. They
are generated files. ``make pictures-final`` draws them with
``flow/picture.tcl`` from each level's ``final.def``, cuts them to 128
colours and copies them here (``make pictures`` does the same for the base
revision). ``make layout`` draws the same pictures into
``build/<level>/routed.png``.

Each standard cell is coloured by its unit, as the legend under the die
names it. A cell whose instance name holds its unit (``u_streamer.``,
``g_mode[2].u_tap_update.``) takes that unit. The logic and buffers that
synthesis and repair named take the unit of most of the cells they drive,
and failing that, of most of the cells on their nets. Memories are blue and
carry their mode in the slice. Spare cells are brown, each group in a box
a little larger than its cells. An orange bar marks each edge of the die, a
memory or a slice that holds signal pins. Wires and the power grid are left
out. Clock tree buffers are drawn as grey outlines. Buffers on nets of more
than 16 sinks, such as reset and scan enable, take no unit and are not drawn.
