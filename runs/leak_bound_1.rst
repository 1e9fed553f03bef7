Leakage correction against the true SINR (leak_bound_1)
=======================================================

The leakage correction of the PUCCH null taps was measured on the reference
model with ``python3 model/leak_bound.py`` at commit b0c178f, with its default
settings. Each segment is PUCCH with the ``leak`` bit and 16 PRBs of one user
each, on cyclic shift 0, 3, 6 or 9 with ``cs_step`` 341 and a one-tap window at
its nominal tap. The timing offset is uniform within half a tap. The Rayleigh
gain of each antenna is drawn again above 1.4 times its rms, and a PRB in which
a sample would clip is drawn again, which gives the same users as drawing the
whole segment again. The noise is complex Gaussian at the given rms in each of
I and Q. The true SINR is ``L(S) − 256 log2(N̄)``, with ``N̄`` taken from the
same noise alone through the same arithmetic.

At each noise level and at each ``IDFT_WIDTH`` from 10 to 14, 16,000 users
were drawn for 0 to 22 dB and 15,000 for 22 to 30 dB, and every user is counted
in the band of its true SINR. A user's amplitude is set from a target SINR and
the measured noise energy of a tap, and is capped at (32,767 − 1 rms) / 1.4 to
keep redraws rare. The width is set in the model only, and the RTL package
stays at 10. The run took 168 s on 6 workers.

.. code-block:: text

   width  noise  band          users   from     to   mean  worst  plain over_256 over_512  within
      10   1600  to 22 dB      16356   -1.1   22.0     -7    326    563        6        0   99.96%
      10   1600  22 to 30 dB   13856   22.0   30.0   -108    768   1116     1148        5   99.96%
      10   2000  to 22 dB      16440   -0.3   22.0     -6    219    514        0        0  100.00%
      10   2000  22 to 30 dB   14561   22.0   30.0    -49    398    929       46        0  100.00%
      10   2500  to 22 dB      16643    0.3   22.0     -1    196    528        0        0  100.00%
      10   2500  22 to 30 dB   14365   22.0   27.4    -15    245    686        0        0  100.00%
      10   3000  to 22 dB      20367    1.1   22.0     13    241    532        0        0  100.00%
      10   3000  22 to 30 dB   10641   22.0   24.9      6    239    573        0        0  100.00%
      14   1600  to 22 dB      16465   -1.8   22.0     -6    347    587       10        0   99.94%
      14   1600  22 to 30 dB   13813   22.0   30.0   -110    924   1117     1126        4   99.97%
      14   2000  to 22 dB      16412    0.6   22.0     -6    204    520        0        0  100.00%
      14   2000  22 to 30 dB   14592   22.0   30.0    -49    413    937       67        0  100.00%
      14   2500  to 22 dB      16491    0.4   22.0     -1    153    518        0        0  100.00%
      14   2500  22 to 30 dB   14517   22.0   27.4    -16    332    714        5        0  100.00%
      14   3000  to 22 dB      20436    0.7   22.0     12    189    538        0        0  100.00%
      14   3000  22 to 30 dB   10572   22.0   24.9      6    201    551        0        0  100.00%

Errors are in units of 1/256 octave (85 to the dB). ``worst`` is the largest
error with the correction and ``plain`` the largest without it, ``from`` and
``to`` are the lowest and highest true SINR played in dB, and ``within`` is
the share inside the band's bound (256 up to 22 dB, 512 from 22 to 30 dB).
Up to 796 users of a level and width landed above 30 dB and are not counted.
The largest error at each width, with the number of users over the band's
bound:

.. list-table::
   :header-rows: 1

   * - Noise (rms), band
     - 10
     - 11
     - 12
     - 13
     - 14
   * - 1,600, up to 22 dB
     - 326 (6)
     - 332 (13)
     - 301 (7)
     - 345 (10)
     - 347 (10)
   * - 1,600, 22 to 30 dB
     - 768 (5)
     - 491 (0)
     - 588 (1)
     - 610 (1)
     - 924 (4)
   * - 2,000, up to 22 dB
     - 219
     - 215
     - 211
     - 259 (1)
     - 204
   * - 2,000, 22 to 30 dB
     - 398
     - 416
     - 400
     - 358
     - 413
   * - 2,500, up to 22 dB
     - 196
     - 226
     - 186
     - 188
     - 153
   * - 2,500, 22 to 30 dB
     - 245
     - 262
     - 286
     - 326
     - 332
   * - 3,000, up to 22 dB
     - 241
     - 236
     - 207
     - 204
     - 189
   * - 3,000, 22 to 30 dB
     - 239
     - 210
     - 225
     - 191
     - 201

At 1,600 rms the bound up to 22 dB fails at every width and the bound from
22 to 30 dB at four of the five. At widths 10 and 14 the excesses up to 22 dB
include users between 10 and 16 dB, where the leakage is small, so the
rounding of each antenna's tap energy causes them. Replaying the draws at
width 14 and 1,600 rms shows that the worst user from 22 to 30 dB (29.7 dB,
off by 924) had the same error with and without the correction. Its three free null taps summed to 299 against a
predicted leakage of 305.7, so ``num`` came out negative and the correction
was dropped.

The band up to 22 dB holds at every width from 2,500 rms. At 2,000 rms one
user at width 13 was 3 over (259). From 22 to 30 dB the bound holds from
2,000 rms. The worst error up to 22 dB does not shrink from 2,500 to 3,000 rms,
while the mean error of the upper band moves from about −50 at 2,000 rms to +6
at 3,000 rms as the rounding bias fades. The widths agree within the spread of
the draws, so the noise level is the same at each width.

Not checked: the RTL itself (its records follow the model in the bench),
sequence groups other than 11, PRBs with more than one user or with windows
longer than one tap, noise below 1,600 or above 3,000 rms, and true SINRs above
27.5 dB at 2,500 rms and 25.1 dB at 3,000 rms, which the capped amplitudes
did not reach. The figures come from about 30,000 users a level and width, and
a larger sample can find a rarer excess.
