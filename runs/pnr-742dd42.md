# Full place and route, commit 742dd42

This run took the design of 742dd42: the event merge that offers a grant only in a cycle no header needs (f481367), the scheduler's pool update in one carry chain (742dd42), the release bus reset from `core_reset` (27773ba) and the scheduler's `early_ready` (cdc2922). It used the usual flow on seeds 1 to 4 side by side, while CI, the long top-level runs and several unit runs shared the machine.

## Result

It failed. Seed 3 routed after 83 minutes of routing (4,992 s) and reached core_clk 71.41 MHz against 75 MHz. Seeds 1, 2 and 4 were still routing after 85 to 93 minutes, with 24,600 to 119,300 arcs left that no longer fell, and about half of each batch of 1,000 arcs routed by ripping up others, and we stopped them. On 10141f9 every seed routed in 19 to 23 minutes.

| Clock | Target | Seed 3 | 10141f9, seed 3 |
|---|---|---|---|
| core_clk | 75 MHz | 71.41 (fail) | 82.67 |
| porta_rx_sclk | 150 MHz | 167.98 | 199.28 |
| porta_tx_sclk | 150 MHz | 181.09 | 158.13 |
| portb_rx_sclk | 150 MHz | 199.04 | 185.87 |
| portb_tx_sclk | 150 MHz | 193.46 | 172.77 |
| rel_clk | 150 MHz | 288.85 | 309.02 |

The worst core path of seed 3 (14.00 ns, 11.62 ns routing) runs from the engine's `event_valid` into the scheduler's event decode, `queue_empty`, the sweep's run and search flags, and six levels of the sweep window's queued-bit update into `window_queued`. Out of context this path was 9.24 ns. The pool rework also moved the queued bit and the unqueued-count enables into last LUTs held by `(* keep *)` nets, and the netlist routes far worse, but we did not find whether that rework or this seed's placement made the path.

```
clk-to-q  0.40  0.40 core.port_b.engine.event_valid
routing   2.30  6.26 core.port_b.scheduler.hold_..._C[2]        (after seen_valid, pool_event)
logic     0.18  8.26 core.port_b.scheduler.sweep_run_LUT4_Z
logic     0.18 10.19 core.port_b.scheduler.slot_queued[1]_...
setup     0.00 14.00 core.port_b.scheduler.window_queued[0].DI  2.38 ns logic
```

| Resource | 742dd42 | 10141f9 |
|---|---|---|
| LUT4 after synthesis | 37,255 | 37,042 |
| Logic cells with carry and LUT RAM | 52,359 | 52,002 |
| DP16KD, MULT18X18D | 156, 10 | 156, 10 |

![placement, seed 3](pnr-742dd42-seed3.png)

## Fix

The scheduler of 742dd42 is taken out again, and the design goes back to the scheduler of cdc2922 with the merge and reset changes kept. The next run places that design.

## Not checked

- Seeds 1, 2 and 4 did not finish, so their Fmax is unknown.
- How much of the routing time came from the shared machine was not measured. The run of 10141f9 saw load averages of 15 to 24 as well and routed in 19 to 23 minutes.
- Hold and crossings were not run on this netlist.
