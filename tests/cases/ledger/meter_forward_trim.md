# Metered forwards, trims, drops and a restore

The default credit is 200 bytes. Class 0 has a bucket of 300 bytes that is
never refilled and trims. Class 1 has an empty bucket and drops.

A (class 0) sends packets of 150 bytes. The first fits its credit (50
left). The second takes its 100 unsolicited bytes from the meter (200
left) and ends with a bad frame, so the cancel returns them and restores
the credit. Its retransmission is metered again, the third packet takes
150 (50 left), and the fourth is trimmed. B (class 1) forwards its first
packet on credit and has its second dropped.

```replay
latency 3
cfg default_credit 200
cfg meter_rate.0 0
cfg meter_burst.0 300
cfg trim_enable.0 1
cfg meter_rate.1 0
cfg meter_burst.1 0
cfg trim_enable.1 0
arr 0 5 0 1 0 150
arr 10 5 0 1 1 150
can 14
arr 30 5 0 1 1 150
arr 40 5 0 1 2 150
arr 50 5 0 1 3 150
arr 60 6 1 1 0 150
arr 70 6 1 1 1 150
expect fate_FWD_METER 3
expect fate_TRIM_OVER 1
expect fate_DROP_OVER 1
expect meter_restore 1
expect meter_commit 5
```
