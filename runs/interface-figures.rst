Run interface-figures
=====================

The interface note gave message word 1's sample number as within 1.2 samples of the burst's first training sample,
and a clean burst's metric as 28 A to 32 A at ``CORR_SHIFT`` 5. Both were read off bursts of the first preamble form
near lane centres. Bursts of the other forms, near bin edges and under another burst's residual fall outside them:
a clean burst on channel B at 1,345.9 Hz with ``LANES`` 24 gave word 1 1.6 samples before its start, the weaker
burst of a two-level stack up to 1.63 samples, and training from a 1 after NRZI level -1 peaked at 24.5 A to 26.9 A.

``model/interface_figures.py`` runs the reference model on clean single bursts of each form (amplitude 300 to
900 LSB, any Doppler in the lanes' coverage, any start fraction, 2 LSB rms of noise, alternate channels) and on
two-level stacks (10 dB apart, near two lane centres, the weaker 20 samples later or 0 to 3 earlier, random forms),
one pass each. The model's word 1 and metric equal the RTL's on the bench's exact cases. Run on the model of
commit 1ee80a8 with ``--runs 300``, once at ``LANES`` 8 and once at 24:

::

    LANES 8, 300 clean single bursts of each form and 300 two-level stacks, seed 2212, noise 2.0 LSB rms, CORR_SHIFT 5
    form 0 (from 0 after +1): 300 of 300 decoded, word 1 -0.92 to +1.32 samples from the start, metric 28.3 A to 31.3 A
    form 1 (from 0 after -1): 300 of 300 decoded, word 1 -0.95 to +0.93 samples from the start, metric 28.1 A to 31.5 A
    form 2 (from 1 after +1): 300 of 300 decoded, word 1 -1.12 to +1.28 samples from the start, metric 27.0 A to 30.6 A
    form 3 (from 1 after -1): 300 of 300 decoded, word 1 -1.39 to +1.00 samples from the start, metric 23.8 A to 26.9 A
    stacks: stronger 282 of 300 decoded, word 1 -1.08 to +1.16; weaker 134 decoded, word 1 -1.38 to +0.87 samples
    largest distance of word 1 from the start: 1.39 samples
    LANES 24, 300 clean single bursts of each form and 300 two-level stacks, seed 2212, noise 2.0 LSB rms, CORR_SHIFT 5
    form 0 (from 0 after +1): 300 of 300 decoded, word 1 -1.01 to +1.31 samples from the start, metric 28.4 A to 31.4 A
    form 1 (from 0 after -1): 300 of 300 decoded, word 1 -1.20 to +1.29 samples from the start, metric 28.1 A to 31.3 A
    form 2 (from 1 after +1): 300 of 300 decoded, word 1 -1.12 to +1.49 samples from the start, metric 26.2 A to 30.9 A
    form 3 (from 1 after -1): 300 of 300 decoded, word 1 -1.32 to +1.13 samples from the start, metric 24.1 A to 27.1 A
    stacks: stronger 295 of 300 decoded, word 1 -1.34 to +0.96; weaker 203 decoded, word 1 -1.06 to +1.57 samples
    largest distance of word 1 from the start: 1.57 samples

Sweeps of the same kind with other seeds, not kept, reached 1.54 samples and a form-3 metric of 23.5 A. The interface
note now gives word 1 within 2 samples of the start for every form, Doppler, start fraction and a burst decoded under
a residual, and the metric as 23 A to 32 A, with training from a 1 after level -1 lowest at 23 A to 27.5 A and the
other forms at 26 A to 32 A. The plan's figure for a bin edge now says 2 samples as well.

What was not run: amplitudes below 300 LSB or above 900 LSB, where the window saturates; more than two levels; noise
above 2 LSB rms. The bound of 2 samples rests on these runs and the cases above, not on a proof.
