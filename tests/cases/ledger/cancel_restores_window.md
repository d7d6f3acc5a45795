# Cancel restores the window

Sequence 2 arrives before 1 and sets bit 1 of the window, which starts a
hole and its hole stamp. Its frame is bad, so the cancel puts the window
back to empty. The retransmission of 2 is then in the window again and is
forwarded, where a window left marked would drop it as a duplicate. Its
second copy is the duplicate, and 1 then moves next_seq past both.

```replay
latency 3
arr 0 5 0 1 0 100
arr 10 5 0 1 2 100
can 14
arr 30 5 0 1 2 100
arr 40 5 0 1 2 100
arr 50 5 0 1 1 100
expect cancel_restores_window 1
expect fate_DROP_DUP 1
```
