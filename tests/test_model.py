# ============================================================================
# test_model.py : short runs of the crossbar reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import xbar_model as model

SHORT = {"warmup": 300, "cycles": 1000}

# ============================================================================
# Figures
# ============================================================================


def test_permutation_full_rate():
    figures = model.run_scenario("permutation", **SHORT)
    assert figures["permutation_flits_per_port"] == 1.0


def test_uniform_one_vc():
    figures = model.run_scenario("uniform", **SHORT)
    assert figures["uniform_flits_per_port"] >= 0.60


def test_uniform_every_vc():
    figures = model.run_scenario("uniform_all", **SHORT)
    assert figures["uniform_all_flits_per_port"] >= 0.84
    # the model stops on a breach; the figure shows the bound was reached
    assert figures["grant_front_max"] <= 7


def test_isolation():
    figures = model.run_scenario("isolation", **SHORT)
    assert figures["isolation_rate_alone"] > 0.24
    assert figures["isolation_change_pct"] < 5


def test_empty_vc_latency():
    figures = model.run_scenario("latency", warmup=200)
    assert figures["empty_vc_latency_cycles"] == 12


def test_window_sizing_runs():
    figures = model.run_scenario("sizing", warmup=200, cycles=400)
    assert figures["uniform_flits_per_port_w2"] < figures["uniform_flits_per_port_w8"]


def test_mask_change_settles():
    figures = model.run_scenario("mask_change", warmup=200, cycles=300)
    assert figures["mask_change_drops"] > 0


# ============================================================================
# Starvation under both request rules
# ============================================================================


def test_queued_requests_are_served():
    figures = model.run_scenario("starvation", warmup=200, cycles=300)
    assert figures["starvation_starved_phases"] == 0
    # pipeline latency plus at most seven grants of the slice, since the four
    # streaming inputs request in every cycle and none is held
    assert figures["starvation_wait_cycles"] <= 12 + 7


def test_withdrawn_requests_starve():
    figures = model.run_scenario("starvation", warmup=200, cycles=300, withdraw=True)
    assert figures["starvation_starved_phases"] > 0


# ============================================================================
# Checks fed bad input
# ============================================================================


def test_fold_example():
    rng = model.random.Random(5)
    for hashed in range(8):
        address = model.address_for_slice(hashed, rng)
        assert model.line_hash(address) == hashed
        assert model.fold_slice(hashed, 0x30) == (5 if hashed == 5 else 4)
    assert model.fold_slice(3, 0x00) is None


def test_reordered_delivery_is_caught():
    scoreboard = model.Scoreboard()
    first = model.Flit(0, 0, 0, 0, 0, 1)
    second = model.Flit(0, 1, 0, 0, 0, 2)
    for flit in (first, second):
        flit.vc = 0
        flit.slice = 3
        scoreboard.accept(flit)
    with pytest.raises(model.ModelError):
        scoreboard.deliver(second, 3, 20)


def test_duplicate_delivery_is_caught():
    scoreboard = model.Scoreboard()
    flit = model.Flit(2, 0, 0, 0, 0, 1)
    flit.vc = 1
    flit.slice = 6
    scoreboard.accept(flit)
    scoreboard.deliver(flit, 6, 13)
    with pytest.raises(model.ModelError):
        scoreboard.deliver(flit, 6, 14)


def test_swapped_buffer_entries_are_caught():
    crossbar = model.Crossbar()
    for p, cluster in enumerate(crossbar.clusters):
        cluster.streams = [model.Stream(0, [p])]
    crossbar.run(200)

    # swap the two oldest unsent entries of port 0, VC 0 in the SRAM
    port = crossbar.ports[0]
    unsent = [entry for entry in port.window[0] if not entry.sent]
    assert len(unsent) >= 2
    first, second = unsent[0].address, unsent[1].address
    port.sram[first], port.sram[second] = port.sram[second], port.sram[first]

    with pytest.raises(model.ModelError):
        crossbar.run(50)


def test_extra_cluster_credit_is_caught():
    crossbar = model.Crossbar()
    cluster = crossbar.clusters[0]
    with pytest.raises(model.ModelError):
        for cycle in range(crossbar.config.pool_size[0] + 1):
            cluster.step(cycle + 1, 0)


def test_grant_pass_count_is_caught():
    # A slice whose pointer never moves grants by fixed priority, so input 0
    # takes the slice again and again while input 3 is the first requester
    # of the VC.
    crossbar = model.Crossbar()
    for p in (0, 3):
        crossbar.clusters[p].streams = [model.Stream(0, [5])]
    with pytest.raises(model.ModelError, match="took slice 5 from input 3"):
        for _ in range(400):
            crossbar.switch.grant_pointer[5] = 0
            crossbar.step()


def test_last_credit_count_is_caught():
    # A slice whose order of VC 0 never moves gives two of its last credits
    # of VC 0 to input 0 while input 3 requests it too.
    switch = model.Switch(model.Config())
    switch.queue[3][5].append(0)
    with pytest.raises(model.ModelError, match="took one of the last two credits of VC 0 at slice 5 twice"):
        for _ in range(2):
            switch.vc_order[5][0] = list(range(model.PORTS))
            switch.counter[5][0] = 1
            switch.queue[0][5].append(0)
            switch.allocate()
