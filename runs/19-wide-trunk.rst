Run 19: the tapped trunk routed, with its inner nets at double width
====================================================================

Run 19 takes run 18's tree (trial E, now the flow's tree step) through
routing on run 15's placed database (``4_place.odb``, RTL ``e45effd``), with
the stage commands of ``flow/backend.mk`` at 12 threads in a build folder of
its own. Global routing gave the ``clk_core`` trunk nets that carry only
trunk stages, rails and taps a non-default rule of double width and spacing
on met3 and met4 (``create_ndr``, ``assign_ndr``)::

    clock trunk nets at double width: 3 (clk_core_trunk_0_clock clk_core_trunk_1_clock clk_core_trunk_2_clock)

The nets that carry part heads stayed at the default rule, since in run 17's
trial of the rule on every trunk and rail net the heads' small gates under
wide metal had needed 52 diodes on those nets.

Routing
-------

=====================  ====================  ====================
Stage                  Run 17                Run 19
=====================  ====================  ====================
tree stage, setup      -0.36 ns (tns -4.27)  -0.22 ns (tns -2.88)
global route, setup    -1.00 ns (tns -162)   -0.76 ns (tns -60.8)
global route, hold     0.00 ns               -0.06 ns
detailed route         0 violations          0 violations, 21 antenna nets
detailed route time    25 minutes            25 minutes
=====================  ====================  ====================

``make clocks`` on the routed and extracted database, at ss without derate::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.586   0.444   0.543   0.529   0.261     2.917-3.363    3.531   0.446
    seq           639    0.89   0.376   0.997   0.996   0.194     3.041-3.453    3.626   0.412
    ungated      1003   1.586   0.459   0.231   0.711   0.307     2.898-3.295    3.460   0.397
    egress       2107   1.585   0.458    0.37   0.578   0.279     2.932-3.270    3.434   0.338
    buffer        865   1.333   0.343   0.706   0.603   0.303     3.007-3.288    3.452   0.281
    ingress       510   0.863   0.395   1.235   0.565   0.193     3.018-3.251    3.414   0.234
    clk_core    10597       -       -       -       -       -     2.898-3.453    3.626   0.555

Run 17's routed database read 3.26 to 4.17 ns with 0.92 ns of skew at the
same point. The latest sink is ``u_seq.read_row_alt[23]`` in part
``clk_core_seq_33``, whose head stands on rail 2 at x 2,214 um and whose
root drives its tree buffers 850 um north at the sequence table (0.70 ns,
0.61 ns of slew at the tree buffer's input). The other clocks read 0.28 ns of
skew at most, every regional enable at least 7.5 ns of setup slack, and 2,149
pins of the clock network are over 150 ps at ss.

ECO rounds
----------

The first round balanced the parts (167 stages before the roots of 161
parts) and repaired setup from -0.331 ns, but its detailed route ended after
33 iterations with 3,541 violations (3,158 shorts, 381 spacing), all along the
trunk line between x 455 and 2,580 um. The nets with most of them are the
test enables (``SCE``) and enables (``GATE``) of the part heads, which stand
in a row on the trunk line, and their repair buffers, which route beside the
wide trunk. The second round's detailed route then stopped::

    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

The second round was run twice more on the first round's database, once with
the non-default rule taken off every net before the round and once with the
router's verbose output, and stopped the same way both times. Run 17's first
round had also ended with violations (1,946), which its second round cleared.
The flow therefore routes the trunk at the default rule again. A rule that
leaves the trunk line's other nets room (double width at the default
spacing, or the heads and roots a few rows off the trunk line) was not
tried.
