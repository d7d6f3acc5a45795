# Grants to cached and uncached senders

The age period is 4 cycles, so the age tick wraps every 32 cycles, and the
opportunities are placed at least three ticks after the packet that set
seen. A (sender 100) and B (sender 200) ask for credit and their
packets close. Four more senders of set 200 evict B, so its ledger goes to
SRAM, and one bit error is injected there.

- The first opportunity serves A from the cache with a new epoch.
- The second serves B from SRAM, reports the corrected error with the
  grant and writes the ledger straight back with a new epoch.
- A's next packet is still open when the third opportunity serves A, which
  is resent its grant and takes A's ledger from the arrival in flight.
- B, whose new epoch has no packet yet, is resent its grant.
- A is eligible again and gets a new epoch, and A's packet right after it
  takes the grant's result.

```replay
latency 3
cfg age_period 4
arr 0 100 0 1 0 100 5000
end 2
arr 4 200 1 1 0 100 5000
end 6
arr 8 1224 0 1 0 100
end 10
arr 12 2248 0 1 0 100
end 14
arr 16 3272 0 1 0 100
end 18
arr 20 4296 0 1 0 100
end 22
inj 60 200 1
gopp 80
gopp 112
arr 130 100 0 2 1 100 4000
gopp 131
end 140
gopp 150
gopp 176
arr 177 100 0 2 2 100 3000
end 186
expect grant_cached 3
expect grant_uncached 2
expect grant_new 3
expect grant_resend 2
expect grant_ecc 1
expect grant_takes_forward 1
expect arrival_after_grant_forward 1
```
