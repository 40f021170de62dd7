# Detection statistics, 2026-12-23

`python3 -m model.stats` with 15 workers, trial scale 1, 5.1 minutes.

Every false-alarm figure except the Q_min table comes from the bit-exact chain (`model.fixed`: engines, fold, weights and threshold) on quantized Gaussian noise. The Q_min table uses the vectorized model, a sum of unit exponential terms, each divided by its antenna's N0 estimate from Q exponential noise taps. The last column of the Q_min check gives that model at the same count, for comparison with the chain.

A false-alarm figure passes when it is within 0.7% to 1.3%. Trials within one slot share the noise estimate, so the 95% intervals come from the spread of the per-slot rates rather than from the binomial formula.

## Minimum noise count

| Q per link | 1 link | 1 link, hop | 2 links | 2 links, hop | 3 links | 3 links, hop | 4 links | 4 links, hop |
|---|---|---|---|---|---|---|---|---|
| 24 | 2.131 | 2.800 | 2.389 | 3.251 | 2.569 | 3.598 | 2.734 | 3.902 |
| 48 | 1.505 | 1.780 | 1.590 | 1.906 | 1.641 | 2.036 | 1.712 | 2.134 |
| 72 | 1.298 | 1.487 | 1.366 | 1.575 | 1.409 | 1.638 | 1.447 | 1.689 |
| 96 | 1.246 | 1.349 | 1.258 | 1.409 | 1.303 | 1.468 | 1.316 | 1.484 |
| 120 | 1.185 | 1.287 | 1.204 | 1.326 | 1.236 | 1.344 | 1.249 | 1.386 |
| 144 | 1.150 | 1.218 | 1.167 | 1.271 | 1.187 | 1.273 | 1.200 | 1.316 |
| 168 | 1.125 | 1.205 | 1.154 | 1.225 | 1.155 | 1.223 | 1.175 | 1.250 |
| 192 | 1.100 | 1.154 | 1.128 | 1.202 | 1.142 | 1.220 | 1.141 | 1.217 |
| 240 | 1.097 | 1.137 | 1.096 | 1.147 | 1.118 | 1.143 | 1.125 | 1.189 |
| 336 | 1.062 | 1.095 | 1.087 | 1.113 | 1.073 | 1.113 | 1.091 | 1.121 |
| exact N0 | 1.003 | 1.008 | 1.002 | 0.998 | 0.998 | 0.990 | 0.995 | 1.003 |

Each cell is 2.0 M samples (95% interval about ±0.015 points). The hopping cases are the worst, so they are refined in steps of 12 with 8 M samples each:

| Q per link | 1 link, hop | 2 links, hop | 3 links, hop | 4 links, hop |
|---|---|---|---|---|
| 120 | 1.282 | 1.316 | 1.351 | 1.387 |
| 132 | 1.249 | 1.288 | 1.313 | 1.340 |
| 144 | 1.229 | 1.263 | 1.289 | 1.310 |
| 156 | 1.208 | 1.239 | 1.271 | 1.292 |
| 168 | 1.201 | 1.221 | 1.243 | 1.263 |
| 180 | 1.180 | 1.195 | 1.224 | 1.246 |
| 192 | 1.169 | 1.194 | 1.215 | 1.229 |
| 204 | 1.156 | 1.180 | 1.195 | 1.211 |
| 216 | 1.144 | 1.168 | 1.190 | 1.194 |
| 228 | 1.140 | 1.159 | 1.169 | 1.190 |
| 240 | 1.134 | 1.153 | 1.156 | 1.177 |
| 252 | 1.124 | 1.145 | 1.152 | 1.169 |
| 264 | 1.119 | 1.140 | 1.151 | 1.162 |
| 276 | 1.114 | 1.134 | 1.146 | 1.156 |
| 288 | 1.113 | 1.124 | 1.135 | 1.147 |
| 300 | 1.109 | 1.115 | 1.128 | 1.139 |

Q_min = 216: the smallest count whose worst case is at most 1.2%. The 0.1 points below the 1.3% limit are kept for the spread of a measurement at Q_min, whose trials share few noise estimates.

## DTX false alarm, full load, 1% configured

| Case | Level (dBFS) | Q per link | Trials | False alarm (%) | 95% interval | Result |
|---|---|---|---|---|---|---|
| 16 antennas, no hopping | -45 | 1680 | 102400 | 1.040 | ±0.064 | pass |
| 16 antennas, no hopping | -40 | 1680 | 102400 | 1.042 | ±0.061 | pass |
| 16 antennas, no hopping | -35 | 1680 | 102400 | 0.967 | ±0.062 | pass |
| 16 antennas, no hopping | -30 | 1680 | 102400 | 0.977 | ±0.060 | pass |
| 16 antennas, no hopping | -25 | 1680 | 102400 | 0.963 | ±0.067 | pass |
| 12 antennas, no hopping | -45 | 1680 | 102400 | 1.000 | ±0.061 | pass |
| 12 antennas, no hopping | -40 | 1680 | 102400 | 1.029 | ±0.066 | pass |
| 12 antennas, no hopping | -35 | 1680 | 102400 | 1.022 | ±0.060 | pass |
| 12 antennas, no hopping | -30 | 1680 | 102400 | 0.984 | ±0.062 | pass |
| 12 antennas, no hopping | -25 | 1680 | 102400 | 1.051 | ±0.069 | pass |
| 16 antennas, hopping | -45 | 3360 | 102400 | 1.025 | ±0.061 | pass |
| 16 antennas, hopping | -40 | 3360 | 102400 | 1.006 | ±0.061 | pass |
| 16 antennas, hopping | -35 | 3360 | 102400 | 0.947 | ±0.065 | pass |
| 16 antennas, hopping | -30 | 3360 | 102400 | 1.010 | ±0.073 | pass |
| 16 antennas, hopping | -25 | 3360 | 102400 | 0.996 | ±0.056 | pass |
| 12 antennas, hopping | -45 | 3360 | 102400 | 1.026 | ±0.064 | pass |
| 12 antennas, hopping | -40 | 3360 | 102400 | 0.969 | ±0.061 | pass |
| 12 antennas, hopping | -35 | 3360 | 102400 | 1.006 | ±0.060 | pass |
| 12 antennas, hopping | -30 | 3360 | 102400 | 0.998 | ±0.066 | pass |
| 12 antennas, hopping | -25 | 3360 | 102400 | 1.015 | ±0.062 | pass |

## At the minimum noise count

| Load | Hopping | RBs | Q per link | Trials | False alarm (%) | 95% interval | Vectorized model (%) | Result |
|---|---|---|---|---|---|---|---|---|
| light (8 resources) | no | 2 | 216 | 300008 | 1.100 | ±0.037 | 1.122 | pass |
| light (8 resources) | yes | 2 | 216 | 300008 | 1.112 | ±0.038 | 1.201 | pass |
| full (512 resources) | no | 40 | 216 | 307200 | 1.159 | ±0.044 | 1.122 | pass |
| full (512 resources) | yes | 40 | 216 | 307200 | 1.208 | ±0.052 | 1.201 | pass |

## One antenna 20 dB noisier

| Level of the others (dBFS) | Noisy antenna | Trials | False alarm (%) | Result |
|---|---|---|---|---|
| -40 | 5 at -20 | 102400 | 1.024 | pass |
| -30 | 5 at -10 | 102400 | 1.006 | pass |

## Noise steps

The step takes effect at symbol 7 of slot 2 and stays. Every slot gets a fresh estimate, so only the slot of the step is affected.

| Step | slot 0 | slot 1 | slot 2 | slot 3 | slot 4 |
|---|---|---|---|---|---|
| +20 dB from -45 dBFS | 1.02 | 0.99 | 1.17 | 0.99 | 0.98 |
| -20 dB from -25 dBFS | 1.02 | 0.96 | 1.11 | 1.02 | 0.98 |

Each cell is 20480 DTX trials (false alarm in %).

## HARQ-ACK detection (information)

Users send HARQ-ACK in every slot over a four-tap fading channel (300 ns spacing, 100 Hz Doppler, timing offsets up to 300 ns), 16 antennas, SNR per element and antenna.

| SNR (dB) | Bits | Trials | Missed (%) | Bit error (%) |
|---|---|---|---|---|
| -24 | 1 | 5904 | 72.56 | 4.444 |
| -24 | 2 | 5904 | 73.24 | 21.582 |
| -21 | 1 | 5904 | 29.00 | 0.668 |
| -21 | 2 | 5904 | 29.34 | 7.335 |
| -18 | 1 | 5904 | 2.15 | 0.000 |
| -18 | 2 | 5904 | 2.24 | 1.022 |
| -15 | 1 | 5904 | 0.02 | 0.000 |
| -15 | 2 | 5904 | 0.00 | 0.085 |
| -12 | 1 | 5904 | 0.00 | 0.000 |
| -12 | 2 | 5904 | 0.00 | 0.000 |

## Outcome

Every false-alarm figure is within its limits.
