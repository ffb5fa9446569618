Hand-off views
==============

``make handoff`` writes the views of the routed block into ``build/handoff``: the GDS that sign-off's DRC and LVS
read, the LEF abstract, the netlist, the SDC of each mode, and the Liberty and SPEF of each corner, each corner in a
session of its own on the final extraction (``runs/parasitics.rst``). ``make views`` copies the LEF and the Liberty
files to ``views/``, and sign-off compares those with the rebuilt ones. The figures below are from the layout
``ivtc-flow-18`` (commit fc19b29), which the release run rebuilds.

Timing model against the routed timing
--------------------------------------

``make check-model`` times every port of the routed layout at each corner on the same SPEF, once through the model
and once through the netlist, and fails where the two differ by more than 2% or 5 ps, whichever is larger. All
5,784 figures of the three corners agree; the largest difference is 4.4 ps, on the early clock to output of
``vout_data[8]`` at slow. ``make check-model-bad`` sets one setup arc of a copy of the slow model to 3 ns
(``tests/cases/model_arc.sed``) and sees the check fail on that arc alone.

For each corner and interface, the port with the largest difference and one port with another arc:

====== ================== =============== ========== =========== ========== ======
Corner Port               Arc             Model (ns) Routed (ns) Difference Limit
====== ================== =============== ========== =========== ========== ======
slow   ``vin_sof[1]``     setup           -1.3059    -1.3061     0.0002     0.0261
slow   ``vin_data[0]``    hold            1.4835     1.4836      -0.0000    0.0297
slow   ``vout_data[8]``   output early    3.7419     3.7463      -0.0044    0.0749
slow   ``vout_blank[0]``  output late     3.8201     3.8190      0.0012     0.0764
slow   ``fs_wdata[0]``    output late     4.6636     4.6598      0.0038     0.0932
slow   ``fs_araddr[0]``   output early    3.9917     3.9919      -0.0002    0.0798
slow   ``csr_rdata[17]``  output early    3.2718     3.2748      -0.0031    0.0655
slow   ``csr_araddr[10]`` hold            1.8267     1.8267      -0.0000    0.0365
slow   ``scan_out[6]``    output late     4.0854     4.0813      0.0041     0.0816
slow   ``scan_in[0]``     hold            1.9327     1.9327      -0.0000    0.0387
slow   ``clk_core``       capacitance     0.0703     0.0703      0.0000     0.0014
slow   ``clk_core``       insertion early 2.3062     2.3062      0.0000     0.0461
typ    ``vin_sof[1]``     setup           -0.8700    -0.8703     0.0002     0.0174
typ    ``vin_data[0]``    hold            1.0543     1.0543      -0.0000    0.0211
typ    ``vout_blank[3]``  output late     2.5558     2.5529      0.0029     0.0511
typ    ``vout_blank[0]``  output early    2.1965     2.1966      -0.0001    0.0439
typ    ``fs_awaddr[3]``   output late     2.5159     2.5129      0.0030     0.0503
typ    ``fs_araddr[0]``   output early    2.4741     2.4742      -0.0002    0.0495
typ    ``csr_rdata[4]``   output early    2.0935     2.0957      -0.0022    0.0419
typ    ``csr_araddr[10]`` hold            1.1987     1.1987      0.0000     0.0240
typ    ``scan_out[4]``    output late     2.8371     2.8344      0.0028     0.0567
typ    ``scan_in[0]``     hold            1.2648     1.2648      0.0000     0.0253
typ    ``clk_core``       capacitance     0.0741     0.0741      0.0000     0.0015
typ    ``clk_core``       insertion early 1.5022     1.5022      0.0000     0.0300
fast   ``vin_sof[1]``     setup           -0.6305    -0.6307     0.0002     0.0126
fast   ``vin_data[0]``    hold            0.7952     0.7952      0.0000     0.0159
fast   ``vout_data[77]``  output late     1.8293     1.8265      0.0029     0.0365
fast   ``vout_blank[0]``  output early    1.5162     1.5164      -0.0002    0.0303
fast   ``fs_bready``      output late     1.8055     1.8031      0.0024     0.0361
fast   ``fs_araddr[0]``   output early    1.6603     1.6605      -0.0002    0.0332
fast   ``csr_bvalid``     output late     1.7118     1.7103      0.0015     0.0342
fast   ``csr_araddr[10]`` hold            0.8536     0.8536      0.0000     0.0171
fast   ``scan_out[6]``    output late     1.7624     1.7603      0.0021     0.0352
fast   ``scan_in[0]``     hold            0.9036     0.9036      0.0000     0.0181
fast   ``clk_core``       capacitance     0.0787     0.0787      0.0000     0.0016
fast   ``clk_core``       insertion early 1.0367     1.0367      -0.0000    0.0207
====== ================== =============== ========== =========== ========== ======

Setup and hold are the arcs of an input against its clock, and output early and late the clock to output. The
``clk_`` rows are the pins' capacitance (pF) and the block's own insertion delay to its earliest and latest
register or SRAM clock pin, with the block's 5% derates.

The model writer counts the derates into setup and hold arcs but not into the clock to output and the clock tree
arcs, so the first models were about 5% fast at slow (1,022 of 1,928 figures off by more than 2% on the fifth run's
layout). ``flow/handoff.tcl`` scales those tables by the constraints' derates, and stops if the cell and net
derates differ.

LEF abstract
------------

``make check-abstract`` holds the LEF to the routed DEF: the die of 3,727.2 by 2,487.24 um, 1,001 signal pins each
with its layer and shape on its edge, the two supply pins on TopMetal1 alone, obstructions over the die on Metal1 to
Metal5 and TopMetal1, and nothing on TopMetal2. It passes; ``make check-abstract-bad`` adds a TopMetal2 obstruction
(``tests/cases/abstract_tm2.sed``) and sees it fail on that.
