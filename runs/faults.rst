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
