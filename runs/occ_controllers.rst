Clock controllers
=================

The controller bench drives both clock controllers (``u_fabric_occ``,
``u_buffer_occ``) and the ring domain's clock mux from functional mode into
shift, through five captures and back to functional mode. Each capture ends
a shift of 3 to 9 pulses, and ``scan_en`` moves at 0.1 to 4.9 ns after a fall
of scan_clk. The last capture keeps ``scan_en`` low for one high phase of
scan_clk only. The bench runs on the RTL with the kit cells' zero-delay
models, so every figure below is the logic's own and carries no cell delay.

``make occ-record`` repeats the run and its failing case and writes both into
``checks/occ/record.txt`` in the build folder. The lines below come from the
RTL of commit 2f18384 and the bench of commit 06ca581.

Capture pulses
--------------

Both fast domains give exactly two pulses in every capture, each half a
functional period high, with a functional period between their rises. The
ring domain takes the scan_clk pulse that falls inside the capture window.

::

    measure: capture 1: fabric pulse 0 high 400 ps, low 400 ps, pulse 1 high 400 ps, rises 800 ps apart, functional period 800 ps
    measure: capture 1: buffer pulse 0 high 500 ps, low 500 ps, pulse 1 high 500 ps, rises 1000 ps apart, functional period 1000 ps
    measure: capture 1: ring pulse at 195000 ps, high 5000 ps, on a scan_clk rise, scan_clk period 10000 ps
    measure: capture 5: fabric pulse 0 high 400 ps, low 400 ps, pulse 1 high 400 ps, rises 800 ps apart, functional period 800 ps
    measure: capture 5: buffer pulse 0 high 500 ps, low 500 ps, pulse 1 high 500 ps, rises 1000 ps apart, functional period 1000 ps
    measure: capture 5: ring pulse at 465000 ps, high 5000 ps, on a scan_clk rise, scan_clk period 10000 ps

Captures 2 to 4 print the same widths and spacings.

Mode changes
------------

A phase cut short by a change of mode ends after the change, so the bench
takes the shortest high and low phase of each domain clock between one change
and the next. No window holds a phase shorter than the narrower phase of the
domain's source clock (400 ps fabric, 500 ps buffer, 2000 ps ring):

::

    measure: entering shift from functional mode: fabric clock 13 phases, shortest high 400 ps, shortest low 3670 ps, minimum 400 ps, no runt
    measure: entering shift from functional mode: buffer clock 13 phases, shortest high 500 ps, shortest low 3710 ps, minimum 500 ps, no runt
    measure: leaving shift for capture 1: fabric clock 4 phases, shortest high 400 ps, shortest low 400 ps, minimum 400 ps, no runt
    measure: leaving shift for capture 1: buffer clock 4 phases, shortest high 500 ps, shortest low 500 ps, minimum 500 ps, no runt
    measure: entering shift after capture 5: fabric clock 10 phases, shortest high 5000 ps, shortest low 5000 ps, minimum 400 ps, no runt
    measure: entering shift after capture 5: buffer clock 11 phases, shortest high 500 ps, shortest low 4710 ps, minimum 500 ps, no runt
    measure: leaving shift for functional mode: fabric clock 300 phases, shortest high 400 ps, shortest low 400 ps, minimum 400 ps, no runt
    measure: leaving shift for functional mode: buffer clock 241 phases, shortest high 500 ps, shortest low 500 ps, minimum 500 ps, no runt
    97 passed, 0 failed

After the short capture 5, the buffer domain's second pulse ends 100 ps after
``scan_en`` rises, so its 500 ps high phase counts in the shift window.

Failing case
------------

The case ``tests/cases/occ_synced_scan_gate.patch`` takes the scan_clk gate's
enable through a scan_clk synchronizer, as the controller did before design
review finding R3 was fixed. ``make occ-sim-case`` runs the same bench on it
and passes only if the fast domains fail and the ring domain does not:

::

    FAIL: shift: fabric clock gave 4 pulses for 6 scan_clk pulses
    FAIL: shift: buffer clock gave 4 pulses for 6 scan_clk pulses
    FAIL: capture: fabric pulse 1 is 5070 ps wide
    FAIL: capture: buffer clock gave 1 pulses
    FAIL: capture: fabric clock gave 3 pulses
    FAIL: fabric clock: 627 phases measured, 3 shorter than 400 ps
    34 passed, 23 failed

The synchronized gate stays open for the ring domain's capture pulse, which
then merges with a PLL pulse or replaces it, and it opens two scan_clk pulses
late when ``scan_en`` rises, so the fast chains shift short.

Not checked
-----------

The bench measures the RTL. Pulse widths through the built clock trees, and
the duty cycle that the controllers' kit cells give at each corner, are not
measured here.
