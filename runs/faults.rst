Run faults-bench: bench checks for two one-line faults
======================================================

Two one-line faults in the RTL of release 1.4 passed every test:

* ``rtl/rxfe_ahb_regs.sv``: ``assign gain_min_next = write_limits_q ?
  hwdata[5:0] : gain_min_q;`` in place of ``hwdata[6:0]``.
* ``rtl/rxfe_cck_bank.sv``: the line ``assign pair_im[1] = chip2[11:0] -
  chip_im[3];`` removed.

The bench's crc run now reads each RW register in the transfer after a write
to it and plays case cck_noise (``tb/README.rst``, Runs). The RTL is that of
``e70976a``. On 2026-12-24 three runs of ``signoff run
signoff/pianette_rxfe.toml --only bench -j 5``, each with its own ``--out``,
ran side by side: one in the working tree with the new bench, and one in
each of two copies of that tree with one fault made by hand. The copies are
not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tree
     - Result
   * - new bench
     - ``PASS  bench        18 of 18 items passed, 57 s``; the runs took 62 s
       in all with the three sign-off runs sharing the machine
   * - ``gain_min`` read on ``hwdata[5:0]``
     - ``FAIL  bench        17 of 18 items passed``: ``fail run/test=crc:
       BENCH FAIL: crc: AGC_LIMITS: write 0x55555555, read in the next
       transfer: write error 0, read error 0, read 0x00555515, expected
       0x00555555``
   * - ``pair_im[1]`` undriven
     - ``FAIL  bench        17 of 18 items passed``: test=crc printed
       ``BENCH FAIL: case cck_noise: frame 1 byte 66 of 104 is 51, expected
       53`` and ``BENCH FAIL: case cck_noise: frame 2 byte 19 of 104 is 50,
       expected be``; the other eleven runs passed

In each faulty copy every other run passed, so each fault is caught by the
new check alone.

test=crc alone, on the new bench's binary with the machine otherwise idle,
took 5.70 s of walltime with its three cases and 4.68 s with the two it had
before (``+cases=crc,diagonal``).

Choosing the level
------------------

The level of cck_noise was chosen with the reference model and a copy of it
in which the bank's score for each codeword, its correlation and its early
and late powers lose the imaginary part of the pair of chips 2 and 3 after
the phi2 rotation, which is what the undriven pair gives. The copy was a
scratch script and is not part of the repository. With one 100-byte 11 Mb/s
frame at each level, with ten noise seeds or one:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Model: bytes unlike those sent
     - Copy: bytes unlike the model's
   * - -6 dB
     - 0 in each of 10 seeds
     - 4 to 18
   * - -7 dB
     - 0 in 9 seeds, 2 in one
     - 9 to 20
   * - -8 dB, one seed
     - 0
     - 22
   * - -4, 0 and +10 dB, one seed each
     - 0
     - 0

At -6 dB the case's two frames gave 2 and 12 differing bytes in the copy with
the case's seed, and 2 to 18 per frame over seeds 38 to 45. The generator's
own check that the model decodes every byte as sent was seen to fail once,
on a first version of the case with an 11 Mb/s frame at -8 dB and a 5.5 Mb/s
frame at -12 dB (``cck_noise: MAC records differ from the transmitted
frames``).

Run faults-release: the new bench on release 1.4's layout
---------------------------------------------------------

A clean clone (``rel-d``), with ``build/`` pointing at an empty folder and 7
threads, ran ``make finish`` at ``5fa2570`` on 2026-12-24 (04:23 to 07:14
UTC), moved to ``b1f1655``, which adds the checks above and changes nothing
that the flow's stages read, and ran ``make release THREADS=7`` (07:15 to
08:20). Every input of the flow's stages is the same by content at
``e70976a``, ``5fa2570`` and ``b1f1655``. It ended::

  SIGNOFF PASS pianette_rxfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every project script passed (lane spread, core clock, lane phase and lane
reset order at ss and ff, SRAM slew, floorplan, scan shift, four-state
simulation, views). Excerpts from its report:

.. code-block:: text

  PASS  bench        18 of 18 items passed, 325 s
          note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      24 of 24 items passed, 1615 s
  coverage lines 99.272 % (at least 90), 2182 of 2198 covered
  coverage branches 98.905 % (at least 90), 1084 of 1096 covered
  mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  mutants control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
  setup/func/ss_100C_1v60 0.2525 ns (at least 0), mac_ready to u_out_buffer.stored_q[7]$_DFF_PN0_/D
  hold_slack_ns 0.066441, power_mw 77.687, clock_slew_ps 115.973
  drop/VDD 0.65022 % (at most 3), 11.7 mV at u_pwr_hi.u_macro (1779.23, 1226.91)
  LANE I PASS (slow): spread 0.089 ns (limit 0.5), insertion 1.363 ns (limit 1.5)
  LANE Q PASS (slow): spread 0.110 ns (limit 0.5), insertion 1.357 ns (limit 1.5)
  record 18 of 18 items passed

The layout figures are those of run reset-release to the digits that the
README gives, and ``scripts/layout_image.py`` drew a picture of this run's
GDS that is identical, byte for byte, to ``runs/images/reset-layout.png``. The databases of
reset-release were not at hand, so they were not compared.

The gate simulation check ran the new checks on the synthesized and final
netlists, from three random starts and from all ones, and every run passed.

Bench time
----------

The bench's runs took 72 s in all in faults-release, against 31.5 s in
reset-release, while other sign-off checks shared the machine in both. On
this machine with nothing else running (load average under 0.1 at the start),
``signoff run signoff/pianette_rxfe.toml --only bench -j 4`` gave 45 s of runs
at ``5fa2570`` and 46 s at ``b1f1655``, one measurement each. The new checks
add about 1 s; the bench already took more than the 40 s asked on this
machine before them.
