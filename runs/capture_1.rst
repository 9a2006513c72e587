Capture timing of the stuck-at test
===================================

The stuck-at patterns capture with ``scan_mode`` high, ``scan_en`` low and one
pulse of ``clk`` or ``reg_clk`` at 100 MHz. Sign-off has no such mode, so
``make flat-timing`` gained a third mode, ``capture``, next to ``func`` and
``shift``. It reads ``constraints/mnd_top.sdc`` in ``shift`` (both clocks at
10 ns, ``scan_mode`` at 1) and then ``constraints/mnd_capture.sdc``, which
sets ``scan_en`` to 0, leaves the crossings between the clocks untimed,
times ``rst_n`` and ``reg_rst_n`` as tester inputs, and gives every port the
tester's timing. The run was made on the final netlists and SPEFs of the
clean build of ``atpg_1`` (clone at 9fd0d3b), with the partition in each of
its four places, at SS and FF.

Setting up the mode
-------------------

The tester applies the inputs at 0 ns of each 10 ns cycle, strobes the
outputs at 4 ns and pulses the clock at 5 ns. Counted from the pulse, an input
changes 5 ns later and an output is strobed 1 ns before the next pulse, so
the SDC gives 5,000 ps of input delay and 1,000 ps of output delay on both
clocks. On the tester the pulse and the data are both timed at the pins, so
the capture session reads the level SDC as before the tree (no reference
register) and the port delays count from the clock edge at the pin.

The crossings between ``clk`` and ``reg_clk`` are false paths in capture. A
capture pulses one clock, never both, so no flop of one clock changes at a
capture edge of the other. In ``func`` the crossings keep their 1 ns bound.

The first capture session read the SPEFs twice, once before and once after
the SDC, as the other modes do around their reference register. With no
timing in between, OpenSTA added the partitions' wires twice
(``u_ink0/clknet_0_clk`` at 18.3 fF against the SPEF's 9.2 fF). The
partitions' registers were then up to 103 ps late at SS, and hold at FF
failed:

.. code-block:: text

    mode    corner  setup WNS          TNS   hold WNS          TNS  (ps)
    capture slow       3452.4          0.0       15.8          0.0
    capture fast       3609.9          0.0      -12.5       -386.4

The capture session now reads each SPEF once, after the SDC.

Results
-------

``func`` and ``shift`` gave the same figures, to the digit, before and after
the change. Capture meets setup and hold at both corners:

.. code-block:: text

    mode    corner  setup WNS          TNS   hold WNS          TNS  (ps)
    func    slow         10.6          0.0       14.1          0.0
    func    fast        206.7          0.0        4.7          0.0
    shift   slow        170.4          0.0       14.1          0.0
    shift   fast        441.9          0.0        4.7          0.0
    capture slow       3452.4          0.0       14.1          0.0
    capture fast       3609.9          0.0        4.7          0.0

The ten worst endpoints of each check go to ``capture_paths.rpt``. The first
lines at each corner:

.. code-block:: text

    capture setup at slow
        3452.4  clk      clk      rst_n -> pix_ready
        3671.4  reg_clk  reg_clk  rst_n -> reg_ack
        4702.6  reg_clk  reg_clk  reg_req -> u_reg_port.req_wdata[16]$_DFFE_PP_/D
    capture hold at slow
          14.1  clk      clk      u_ink0/u_band/g_bank[0].u_bank/g_entry[3].sum[73]$_DFF_P_/QN
                                  -> u_ink0/u_band/g_bank[0].u_bank/g_entry[6].sum[100]$_DFF_P_/SI
    capture setup at fast
        3609.9  clk      clk      rst_n -> pix_ready
    capture hold at fast
           4.7  clk      clk      u_ink0/u_band/out_nozzle[8]$_SDFF_PN0_/QN -> u_ink0/sts_nozzle[8]$_SDFF_PN0_/D

The worst setup paths start at the tester's inputs. In test mode ``rst_n``
reaches the core registers and the register port's core reset directly, and
``pix_ready`` and ``reg_ack`` follow it through logic, so they have half a
cycle less the output strobe. Hold is the same endpoint and slack as in
``func`` at both corners. OpenSTA keeps the hold check at an SI pin although
``scan_en`` is held at 0, so the SI endpoints at SS are counted as well.

The sentence in the integration notes that the functional timing at 1 GHz
covers capture holds for the paths inside each clock: at 10 ns they have
over 3 ns of setup to spare, and their hold is that of ``func``. It does not
hold for the paths from ``rst_n``, which the tester drives in capture, for
the tester's input and output timing, or for the crossings, which are not
timed because a capture pulses one clock. The notes now say so.

Not checked
-----------

Capture was timed on the clean build's netlists of ``atpg_1``, not on a new
build. The three-pulse SRAM patterns are timed as three single captures,
since their inputs are held and each pulse is one capture cycle.
