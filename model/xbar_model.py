#!/usr/bin/env python3
# ============================================================================
# xbar_model.py : cycle-level reference model of Cobia-XBAR
# ============================================================================

import argparse
import random
import sys
from collections import deque

# ============================================================================
# Sizes
# ============================================================================

PORTS         = 8
SLICES        = 8
INSTANCES     = 4
VCS_PER_PORT  = 8
POOL_ENTRIES  = 128
WINDOW        = 10
REQ_LIMIT     = 4
QUEUE_DEPTH   = 4
CREDIT_LIMIT  = 16
STEER_DELAY   = 4
SLICE_DELAY   = 1
ALL_SLICES    = 0xFF

# Slot that answers a grant without a flit (sw_flit_valid low)
VOID = "void"


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# ============================================================================
# Address hash and slice fold
# ============================================================================

HASH_BITS = [sum(1 << i for i in range(32) if i % 3 == j) for j in range(3)]


def line_hash(address):
    value = 0
    for j, bits in enumerate(HASH_BITS):
        value |= (bin(address & bits).count("1") & 1) << j
    return value


def fold_slice(hashed, mask):
    for k in range(SLICES):
        s = (hashed + k) % SLICES
        if mask >> s & 1:
            return s
    return None


def address_for_slice(target, rng):
    # Bits 2:0 of the address feed hash bits 2:0 alone, so flipping them
    # steers a random address onto the wanted hash.
    address = rng.getrandbits(32)
    return address ^ line_hash(address) ^ target


# ============================================================================
# Configuration, flits and pool entries
# ============================================================================

class Config:
    def __init__(self, vcs=VCS_PER_PORT, window=WINDOW, withdraw=False,
                 slice_delay=SLICE_DELAY):
        check(vcs in (8, 12), "VCS_PER_PORT must be 8 or 12")
        check(1 <= window <= POOL_ENTRIES // vcs, "window larger than a pool")
        check(slice_delay >= 1, "slice credit delay below one cycle")
        self.vcs = vcs
        self.classes = vcs // INSTANCES
        self.window = window
        self.withdraw = withdraw
        self.slice_delay = slice_delay
        self.masks = [ALL_SLICES] * INSTANCES
        self.mask_epoch = 0
        pool = POOL_ENTRIES // vcs
        self.pool_base = [pool * v for v in range(vcs)]
        self.pool_size = [pool] * vcs
        self.credit_limit = [CREDIT_LIMIT] * vcs

    def set_masks(self, masks):
        self.masks = list(masks)
        self.mask_epoch += 1

    def allows(self, v, s):
        return self.masks[v // self.classes] >> s & 1


class Flit:
    __slots__ = ("port", "seq", "instance", "msg_class", "address",
                 "vc", "slice", "presented", "delivered")

    def __init__(self, port, seq, instance, msg_class, address, presented):
        self.port = port
        self.seq = seq
        self.instance = instance
        self.msg_class = msg_class
        self.address = address
        self.vc = None
        self.slice = None
        self.presented = presented
        self.delivered = None

    def header_vc(self, classes):
        return self.instance * classes + self.msg_class

    def __repr__(self):
        return (f"Flit(port {self.port}, seq {self.seq}, vc {self.vc}, "
                f"slice {self.slice})")


class Entry:
    __slots__ = ("address", "slice", "requested", "sent")

    def __init__(self, address, slice_index):
        self.address = address
        self.slice = slice_index
        self.requested = False
        self.sent = False


# ============================================================================
# Scoreboard
# ============================================================================

class Scoreboard:
    def __init__(self):
        self.expected = {}
        self.outstanding = 0
        self.accepted = 0
        self.dropped = 0
        self.delivered = 0
        self.delivered_by_instance = [0] * INSTANCES
        self.latency_by_instance = [0] * INSTANCES

    def accept(self, flit):
        key = (flit.port, flit.vc, flit.slice)
        self.expected.setdefault(key, deque()).append(flit)
        self.accepted += 1
        self.outstanding += 1

    def drop(self, flit):
        key = (flit.port, flit.vc, flit.slice)
        queue = self.expected.get(key)
        check(queue is not None and flit in queue, f"dropped {flit} was never queued")
        queue.remove(flit)
        self.dropped += 1
        self.outstanding -= 1

    def deliver(self, flit, slice_index, cycle):
        check(flit.slice == slice_index, f"{flit} delivered to slice {slice_index}")
        key = (flit.port, flit.vc, flit.slice)
        queue = self.expected.get(key)
        check(bool(queue), f"{flit} delivered but not expected (duplicate)")
        check(queue[0] is flit,
              f"{flit} delivered ahead of {queue[0]} (order or loss)")
        queue.popleft()
        flit.delivered = cycle
        self.delivered += 1
        self.delivered_by_instance[flit.instance] += 1
        self.latency_by_instance[flit.instance] += cycle - flit.presented
        self.outstanding -= 1


# ============================================================================
# Cluster
# ============================================================================

class Stream:
    def __init__(self, vc, slices, period=0, phase=0, start=0, count=None):
        self.vc = vc
        self.slices = list(slices)
        self.period = period
        self.phase = phase
        self.start = start
        self.remaining = count
        self.pending = deque()
        self.last = None

    def offer(self, cycle, rng):
        if cycle < self.start or self.remaining == 0:
            return
        if self.period:
            if (cycle - self.phase) % self.period:
                return
        elif self.pending:
            return
        if len(self.slices) == 1:
            self.pending.append(self.slices[0])
        else:
            self.pending.append(rng.choice(self.slices))
        if self.remaining is not None:
            self.remaining -= 1


class Cluster:
    def __init__(self, port, config, rng):
        self.port = port
        self.config = config
        self.rng = rng
        self.credits = [0] * config.vcs
        self.streams = []
        self.pointer = 0
        self.seq = 0
        self.out = None

    def step(self, cycle, credit_in):
        config = self.config

        # credit from the pin register
        if credit_in is not None:
            self.credits[credit_in] += 1
            check(self.credits[credit_in] <= config.pool_size[credit_in],
                  f"cluster {self.port} VC {credit_in} holds more credits than its pool")

        # offered traffic
        for stream in self.streams:
            stream.offer(cycle, self.rng)

        # one flit per cycle, round-robin over streams
        self.out = None
        count = len(self.streams)
        for k in range(count):
            index = (self.pointer + k) % count
            stream = self.streams[index]
            if stream.pending and self.credits[stream.vc]:
                self.credits[stream.vc] -= 1
                target = stream.pending.popleft()
                instance, msg_class = divmod(stream.vc, config.classes)
                address = address_for_slice(target, self.rng)
                self.out = Flit(self.port, self.seq, instance, msg_class, address, cycle)
                self.seq += 1
                stream.last = self.out
                self.pointer = (index + 1) % count
                break


# ============================================================================
# Ingress port
# ============================================================================

class IngressPort:
    def __init__(self, port, config, scoreboard):
        vcs = config.vcs
        self.port = port
        self.config = config
        self.scoreboard = scoreboard

        # pools and window
        self.base = list(config.pool_base)
        self.size = list(config.pool_size)
        self.tail = list(self.base)
        self.head = list(self.base)
        self.sram = [None] * POOL_ENTRIES
        self.window = [[] for _ in range(vcs)]
        self.backlog = [deque() for _ in range(vcs)]
        self.unrequested = [[0] * SLICES for _ in range(vcs)]
        self.requested = [[0] * SLICES for _ in range(vcs)]
        self.in_flight = [0] * SLICES
        self.owed = list(self.size)
        self.request_pointer = [0] * SLICES
        self.head_pointer = 0
        self.refill_pointer = 0
        self.mask_epoch = config.mask_epoch
        self.mask_scan = False

        # registers
        self.port_reg = None
        self.request = [None] * SLICES
        self.grant_reg = None
        self.nack_reg = [None] * SLICES
        self.avail_reg = [[False] * vcs for _ in range(SLICES)]
        self.read_reg = None
        self.flit_out = None
        self.credit_out = None

        # event counters
        self.drop_no_slice = 0
        self.drop_protocol = 0
        self.drop_mask = 0

    def count(self, v):
        return len(self.window[v]) + len(self.backlog[v])

    def step(self, flit_in, grant_in, nack_in, avail_in):
        config = self.config
        room = [len(window) < config.window for window in self.window]
        waiting = [bool(backlog) for backlog in self.backlog]
        if self.mask_epoch != config.mask_epoch:
            self.mask_epoch = config.mask_epoch
            self.mask_scan = True

        # outgoing flit (edge 8)
        self.flit_out = self.read_reg

        # Head moves come before the grant read, so an entry read at edge 7
        # is freed at edge 8 and not at the edge that reads it.
        self.credit_out = self.move_head()

        # grant read (edge 7)
        self.read_reg = self.read_granted(*self.grant_reg) if self.grant_reg else None

        # A returned request is cleared ahead of the request logic, so the
        # entry can be requested again four edges after its first request.
        for s, v in enumerate(self.nack_reg):
            if v is not None:
                self.release_request(v, s)

        # entries whose slice left the mask
        if self.mask_scan:
            self.drop_masked()

        # requests (edge 3)
        self.request = self.select_requests()

        # switch inputs (edge 6)
        for s in range(SLICES):
            settled = nack_in[s] is not None
            if grant_in is not None and grant_in[0] == s:
                settled += 1
            self.in_flight[s] += (self.request[s] is not None) - settled
            check(0 <= self.in_flight[s] <= REQ_LIMIT,
                  f"port {self.port} slice {s} has {self.in_flight[s]} requests in flight")
        self.grant_reg = grant_in
        self.nack_reg = nack_in
        self.avail_reg = avail_in

        # decode (edge 2)
        if self.port_reg is not None:
            self.decode(self.port_reg, room, waiting)

        # window refill
        self.refill(room)

        # port register (edge 1)
        self.port_reg = flit_in

        self.check_requests()

    # ------------------------------------------------------------------------
    # Decode and pool write
    # ------------------------------------------------------------------------

    def decode(self, flit, room, waiting):
        config = self.config
        if flit.msg_class >= config.classes:
            self.drop_protocol += 1
            return
        v = flit.header_vc(config.classes)
        s = fold_slice(line_hash(flit.address), config.masks[flit.instance])
        if s is None:
            self.drop_no_slice += 1
            self.owed[v] += 1
            return
        if self.count(v) >= self.size[v]:
            self.drop_protocol += 1
            return

        flit.vc = v
        flit.slice = s
        address = self.tail[v]
        self.sram[address] = flit
        self.tail[v] = self.next_address(v, address)
        entry = Entry(address, s)
        if room[v] and not waiting[v]:
            self.window[v].append(entry)
            self.unrequested[v][s] += 1
        else:
            self.backlog[v].append(entry)
        self.scoreboard.accept(flit)

    def next_address(self, v, address):
        address += 1
        return self.base[v] if address == self.base[v] + self.size[v] else address

    def refill(self, room):
        vcs = self.config.vcs
        for k in range(vcs):
            v = (self.refill_pointer + k) % vcs
            if room[v] and self.backlog[v]:
                entry = self.backlog[v].popleft()
                self.window[v].append(entry)
                self.unrequested[v][entry.slice] += 1
                check(len(self.window[v]) <= self.config.window,
                      f"port {self.port} VC {v} window overfilled")
                self.refill_pointer = (v + 1) % vcs
                return

    # ------------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------------

    def select_requests(self):
        config = self.config
        vcs = config.vcs
        classes = config.classes
        masks = config.masks
        requests = [None] * SLICES
        for s in range(SLICES):
            if self.in_flight[s] >= REQ_LIMIT:
                continue
            avail = self.avail_reg[s]
            start = self.request_pointer[s]
            for k in range(vcs):
                v = start + k
                if v >= vcs:
                    v -= vcs
                if self.unrequested[v][s] and avail[v] and masks[v // classes] >> s & 1:
                    self.mark_requested(v, s)
                    requests[s] = v
                    self.request_pointer[s] = v + 1 if v + 1 < vcs else 0
                    break
        return requests

    def mark_requested(self, v, s):
        for entry in self.window[v]:
            if entry.slice == s and not entry.sent and not entry.requested:
                entry.requested = True
                self.unrequested[v][s] -= 1
                self.requested[v][s] += 1
                return
        raise ModelError(f"port {self.port} VC {v} slice {s}: no entry to request")

    def release_request(self, v, s):
        for entry in reversed(self.window[v]):
            if entry.slice == s and entry.requested and not entry.sent:
                entry.requested = False
                self.requested[v][s] -= 1
                self.unrequested[v][s] += 1
                return
        raise ModelError(f"port {self.port} VC {v} slice {s}: nack without a request")

    def check_requests(self):
        # Every requested, unsent entry is a request in flight, or a grant or
        # nack that waits in its input register.
        for s in range(SLICES):
            held = sum(self.requested[v][s] for v in range(self.config.vcs))
            pending = self.in_flight[s] + (self.nack_reg[s] is not None)
            if self.grant_reg is not None and self.grant_reg[0] == s:
                pending += 1
            check(held == pending,
                  f"port {self.port} slice {s}: {held} requested entries, {pending} requests")

    # ------------------------------------------------------------------------
    # Grant read, head move and credits
    # ------------------------------------------------------------------------

    def read_granted(self, s, v):
        for entry in self.window[v]:
            if entry.slice == s and not entry.sent:
                check(entry.requested,
                      f"port {self.port} VC {v} slice {s}: grant reads an unrequested entry")
                entry.sent = True
                self.requested[v][s] -= 1
                flit = self.sram[entry.address]
                if self.config.allows(v, s):
                    return flit
                self.drop_mask += 1
                self.scoreboard.drop(flit)
                return VOID
        raise ModelError(f"port {self.port} VC {v} slice {s}: grant without an unsent entry")

    # The initial return goes first, and head moves wait until it has ended.
    def move_head(self):
        vcs = self.config.vcs
        for v in range(vcs):
            if self.owed[v]:
                self.owed[v] -= 1
                return v
        for k in range(vcs):
            v = (self.head_pointer + k) % vcs
            window = self.window[v]
            if window and window[0].sent:
                entry = window.pop(0)
                check(entry.address == self.head[v], f"port {self.port} VC {v} head out of step")
                self.head[v] = self.next_address(v, entry.address)
                self.head_pointer = (v + 1) % vcs
                return v
        return None

    def drop_masked(self):
        config = self.config
        pending = False
        for v in range(config.vcs):
            for entry in self.window[v]:
                if entry.sent or config.allows(v, entry.slice):
                    continue
                pending = True
                if self.requested[v][entry.slice] == 0:
                    entry.sent = True
                    self.unrequested[v][entry.slice] -= 1
                    self.drop_mask += 1
                    self.scoreboard.drop(self.sram[entry.address])
                    return
            for entry in self.backlog[v]:
                if not config.allows(v, entry.slice):
                    pending = True
        self.mask_scan = pending


# ============================================================================
# Switch
# ============================================================================

class Switch:
    def __init__(self, config):
        vcs = config.vcs
        self.config = config
        self.queue = [[deque() for _ in range(SLICES)] for _ in range(PORTS)]
        self.counter = [[0] * vcs for _ in range(SLICES)]
        # Each slice grants round-robin from its pointer, which moves one
        # beyond each accepted grant. It keeps for each VC the order in which
        # the inputs were last served on it, and while it holds one or two
        # credits of a VC, only the input served least recently on that VC
        # among those that request it may take one. The switch works that
        # input out in the cycle before and grants nothing in a cycle in
        # which the choice does not hold; the model leaves that wait out.
        # The withdraw mode models
        # the earlier design of review finding SR-1, whose slices returned
        # every request that was not accepted.
        self.grant_pointer = [0] * SLICES
        self.vc_order = [[list(range(PORTS)) for _ in range(vcs)] for _ in range(SLICES)]
        # Bounds of the interface: each other input takes one of the last two
        # credits of a VC ahead of an input that requests it at most once
        # until that input is served on the VC, and an input that requests a VC with no
        # requester served less recently on it takes one of the slice's next
        # eight grants.
        self.last_takers = [[[set() for _ in range(vcs)] for _ in range(PORTS)] for _ in range(SLICES)]
        self.front_passed = [[0] * PORTS for _ in range(SLICES)]
        self.wait_grants = [[0] * PORTS for _ in range(SLICES)]
        self.wait_grants_max = 0
        self.front_passed_max = 0
        self.accept_pointer = [0] * PORTS
        self.steer = [[None] * (STEER_DELAY + 1) for _ in range(SLICES)]
        self.credit_drop = [0] * SLICES
        self.grants = 0
        self.nacks = 0
        self.void_slots = 0

        # registers
        self.slice_credit = [None] * SLICES
        self.in_flit = [None] * PORTS
        self.out_grant = [None] * PORTS
        self.out_nack = [[None] * SLICES for _ in range(PORTS)]
        self.avail_out = [[False] * vcs for _ in range(SLICES)]
        self.out_flit = [None] * SLICES

    def step(self, requests, flits, slice_credits):
        # credit-available vector, registered from the counters
        avail = [[count != 0 for count in row] for row in self.counter]

        # crossbar output (edge 10)
        restored = []
        out_flit = [None] * SLICES
        used = [False] * PORTS
        for s in range(SLICES):
            selected = self.steer[s][-1]
            if selected is None:
                continue
            i, v = selected
            slot = self.in_flit[i]
            check(slot is not None, f"input {i} sent no slot for its grant of slice {s}")
            used[i] = True
            if slot is VOID:
                restored.append((s, v))
                self.void_slots += 1
            else:
                check(slot.slice == s and slot.vc == v,
                      f"{slot} steered to slice {s} VC {v}")
                out_flit[s] = slot
        for i in range(PORTS):
            check(self.in_flit[i] is None or used[i], f"input {i} sent a slot without a grant")
        self.out_flit = out_flit

        # flit input register (edge 9)
        self.in_flit = flits

        # allocation (edge 5)
        grants, nacks, steered = self.allocate()
        self.out_grant = grants
        self.out_nack = nacks
        for s in range(SLICES):
            self.steer[s] = [steered[s]] + self.steer[s][:-1]

        # request queues (edge 4)
        for i, row in enumerate(requests):
            for s, v in enumerate(row):
                if v is not None:
                    queue = self.queue[i][s]
                    queue.append(v)
                    check(len(queue) <= QUEUE_DEPTH, f"request queue {i}/{s} overflows")

        # slice credit counters
        for s, v in enumerate(self.slice_credit):
            if v is not None:
                self.add_credit(s, v)
        for s, v in restored:
            self.add_credit(s, v)
        self.slice_credit = slice_credits

        self.avail_out = avail

    def allocate(self):
        config = self.config
        grants = [None] * PORTS
        nacks = [[None] * SLICES for _ in range(PORTS)]
        steered = [None] * SLICES

        # queue heads, masked by the exact counters
        avail = [[count != 0 for count in row] for row in self.counter]
        requesting = [[False] * SLICES for _ in range(PORTS)]
        head = [[None] * SLICES for _ in range(PORTS)]
        for i in range(PORTS):
            for s in range(SLICES):
                queue = self.queue[i][s]
                if not queue:
                    continue
                if self.counter[s][queue[0]]:
                    requesting[i][s] = True
                    head[i][s] = queue[0]
                else:
                    nacks[i][s] = queue.popleft()
                    self.nacks += 1

        # the least-recently-served requester of each VC at each slice
        front = [[None] * config.vcs for _ in range(SLICES)]
        for s in range(SLICES):
            for v in range(config.vcs):
                for i in self.vc_order[s][v]:
                    if requesting[i][s] and head[i][s] == v:
                        front[s][v] = i
                        break

        # grant per slice: round-robin among the requests that may be
        # granted; on a VC with one or two credits left only the VC's
        # least-recently-served requester may be
        granted = [[] for _ in range(PORTS)]
        for s in range(SLICES):
            for k in range(PORTS):
                i = (self.grant_pointer[s] + k) % PORTS
                if not requesting[i][s]:
                    continue
                v = head[i][s]
                if self.counter[s][v] in (1, 2) and not config.withdraw and front[s][v] != i:
                    continue
                granted[i].append(s)
                break
        requested = [row[:] for row in requesting]
        last = [[self.counter[s][v] in (1, 2) for v in range(config.vcs)] for s in range(SLICES)]

        # accept per input
        served = [None] * SLICES
        for i in range(PORTS):
            if not granted[i]:
                continue
            start = self.accept_pointer[i]
            s = min(granted[i], key=lambda slice_index: (slice_index - start) % SLICES)
            v = self.queue[i][s].popleft()
            self.counter[s][v] -= 1
            check(self.counter[s][v] >= 0, f"slice {s} VC {v} counter below zero")
            self.grant_pointer[s] = (i + 1) % PORTS
            self.vc_order[s][v].remove(i)
            self.vc_order[s][v].append(i)
            self.accept_pointer[i] = (s + 1) % SLICES
            grants[i] = (s, v)
            steered[s] = (i, v)
            served[s] = (i, v)
            requesting[i][s] = False
            self.grants += 1

        # bounds, counted over the inputs that requested in this cycle
        for s in range(SLICES):
            for k in range(PORTS):
                if not requested[k][s]:
                    self.front_passed[s][k] = 0
                    continue
                v = head[k][s]
                if served[s] is not None and served[s][0] == k:
                    self.last_takers[s][k][v].clear()
                    self.front_passed[s][k] = 0
                    self.wait_grants[s][k] = 0
                    continue
                if served[s] is None:
                    continue
                taker, taken_vc = served[s]
                count = self.wait_grants[s][k] + 1
                self.wait_grants[s][k] = count
                self.wait_grants_max = max(self.wait_grants_max, count)
                if taken_vc == v and last[s][v] and not config.withdraw:
                    check(taker not in self.last_takers[s][k][v],
                          f"input {taker} took one of the last two credits of VC {v} at slice {s} "
                          f"twice while input {k} requested it")
                    self.last_takers[s][k][v].add(taker)
                if front[s][v] == k and not config.withdraw:
                    passed = self.front_passed[s][k] + 1
                    self.front_passed[s][k] = passed
                    self.front_passed_max = max(self.front_passed_max, passed)
                    check(passed <= 7, f"input {taker} took slice {s} from input {k}, "
                          f"{passed} grants while it was the first requester of VC {v}")
                else:
                    self.front_passed[s][k] = 0

        # Withdraw mode keeps no request across cycles, so every request that
        # was not accepted goes back to its port.
        if config.withdraw:
            for i in range(PORTS):
                for s in range(SLICES):
                    if requesting[i][s]:
                        nacks[i][s] = self.queue[i][s].popleft()
                        self.nacks += 1

        return grants, nacks, steered

    def add_credit(self, s, v):
        if self.counter[s][v] < self.config.credit_limit[v]:
            self.counter[s][v] += 1
        else:
            self.credit_drop[s] += 1


# ============================================================================
# Top stations and slices
# ============================================================================

class Top:
    def __init__(self):
        self.station = [None] * SLICES
        self.port_reg = [None] * SLICES
        self.clu_credit = [None] * PORTS
        self.slc_credit = [None] * SLICES

    def step(self, switch_flits, ingress_credits, slice_credits):
        self.port_reg = self.station
        self.station = switch_flits
        self.clu_credit = ingress_credits
        self.slc_credit = slice_credits


class Slice:
    def __init__(self, index, config, scoreboard):
        self.index = index
        self.config = config
        self.scoreboard = scoreboard
        self.buffer = CREDIT_LIMIT
        self.unadvertised = [self.buffer] * config.vcs
        self.occupied = [0] * config.vcs
        self.returns = deque()
        self.credit_out = None

    def step(self, cycle, flit):
        # flit on the slice port in this cycle
        if flit is not None:
            v = flit.vc
            self.occupied[v] += 1
            check(self.occupied[v] <= self.buffer - self.unadvertised[v],
                  f"slice {self.index} VC {v} buffer overflows")
            self.scoreboard.deliver(flit, self.index, cycle)
            self.returns.append((cycle + self.config.slice_delay, v))

        # one credit per cycle, returns ahead of the advertisement
        edge = cycle + 1
        self.credit_out = None
        if self.returns and self.returns[0][0] <= edge:
            v = self.returns.popleft()[1]
            self.occupied[v] -= 1
            self.credit_out = v
            return
        for v, count in enumerate(self.unadvertised):
            if count:
                self.unadvertised[v] -= 1
                self.credit_out = v
                return


# ============================================================================
# Crossbar
# ============================================================================

class Crossbar:
    def __init__(self, config=None, seed=1):
        self.config = config or Config()
        self.scoreboard = Scoreboard()
        self.clusters = [Cluster(p, self.config, random.Random(seed * 1000 + p))
                         for p in range(PORTS)]
        self.ports = [IngressPort(p, self.config, self.scoreboard) for p in range(PORTS)]
        self.switch = Switch(self.config)
        self.top = Top()
        self.slices = [Slice(s, self.config, self.scoreboard) for s in range(SLICES)]
        self.cycle = 0

    def step(self):
        edge = self.cycle + 1
        switch = self.switch
        top = self.top

        # sample every register before any unit moves
        cluster_flits = [cluster.out for cluster in self.clusters]
        cluster_credits = top.clu_credit
        requests = [port.request for port in self.ports]
        ingress_flits = [port.flit_out for port in self.ports]
        ingress_credits = [port.credit_out for port in self.ports]
        grants = switch.out_grant
        nacks = switch.out_nack
        avail = switch.avail_out
        switch_flits = switch.out_flit
        slice_flits = top.port_reg
        top_slice_credits = top.slc_credit
        slice_credits = [slice_model.credit_out for slice_model in self.slices]

        # clock edge
        for p, cluster in enumerate(self.clusters):
            cluster.step(edge, cluster_credits[p])
        for p, port in enumerate(self.ports):
            port.step(cluster_flits[p], grants[p], nacks[p], avail)
        switch.step(requests, ingress_flits, top_slice_credits)
        top.step(switch_flits, ingress_credits, slice_credits)
        for s, slice_model in enumerate(self.slices):
            slice_model.step(self.cycle, slice_flits[s])
        self.cycle = edge

        self.check_credits()

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def check_credits(self):
        config = self.config
        classes = config.classes
        top = self.top
        switch = self.switch

        # cluster credits per port and VC
        for p, (cluster, port) in enumerate(zip(self.clusters, self.ports)):
            held = list(cluster.credits)
            for flit in (cluster.out, port.port_reg):
                if flit is not None and flit.msg_class < classes:
                    held[flit.header_vc(classes)] += 1
            for v in (port.credit_out, top.clu_credit[p]):
                if v is not None:
                    held[v] += 1
            for v in range(config.vcs):
                total = held[v] + port.count(v) + port.owed[v]
                check(total == port.size[v],
                      f"port {p} VC {v}: {total} cluster credits for a pool of {port.size[v]}")

        # slice credits per slice and VC
        for s, slice_model in enumerate(self.slices):
            held = [count + occupied
                    for count, occupied in zip(switch.counter[s], slice_model.occupied)]
            for v, unadvertised in enumerate(slice_model.unadvertised):
                held[v] += unadvertised
            for selected in switch.steer[s]:
                if selected is not None:
                    held[selected[1]] += 1
            for flit in (switch.out_flit[s], top.station[s], top.port_reg[s]):
                if flit is not None:
                    held[flit.vc] += 1
            for v in (slice_model.credit_out, top.slc_credit[s], switch.slice_credit[s]):
                if v is not None:
                    held[v] += 1
            for v in range(config.vcs):
                check(switch.counter[s][v] <= config.credit_limit[v],
                      f"slice {s} VC {v} counter above its cap")
                check(held[v] == slice_model.buffer,
                      f"slice {s} VC {v}: {held[v]} credits for a buffer of {slice_model.buffer}")

    def quiet(self):
        config = self.config
        if self.scoreboard.outstanding:
            return False
        for cluster in self.clusters:
            if cluster.credits != config.pool_size:
                return False
        for row in self.switch.counter:
            if row != config.credit_limit:
                return False
        return True

    def drain(self, limit=4000):
        for cluster in self.clusters:
            cluster.streams = []
        for _ in range(limit):
            if self.quiet():
                return
            self.step()
        raise ModelError(f"traffic not drained after {limit} cycles")


# ============================================================================
# Scenarios
# ============================================================================

def build(args, **config_options):
    options = dict(vcs=args.vcs, window=args.window, slice_delay=args.slice_delay)
    options.update(config_options)
    return Crossbar(Config(**options), args.seed)


def delivered_in_window(model, args, count):
    model.run(args.warmup)
    start = count()
    model.run(args.cycles)
    return count() - start


def permutation(args):
    model = build(args)
    for p, cluster in enumerate(model.clusters):
        cluster.streams = [Stream(v, [p]) for v in range(model.config.classes)]
    delivered = delivered_in_window(model, args, lambda: model.scoreboard.delivered)
    model.drain()
    return {"permutation_flits_per_port": delivered / (PORTS * args.cycles)}


def uniform_rate(args, window):
    model = build(args, window=window)
    for cluster in model.clusters:
        cluster.streams = [Stream(0, range(SLICES))]
    delivered = delivered_in_window(model, args, lambda: model.scoreboard.delivered)
    model.drain()
    return delivered / (PORTS * args.cycles)


def uniform(args):
    return {"uniform_flits_per_port": uniform_rate(args, args.window)}


def uniform_all(args):
    model = build(args)
    for cluster in model.clusters:
        cluster.streams = [Stream(v, range(SLICES)) for v in range(model.config.vcs)]
    delivered = delivered_in_window(model, args, lambda: model.scoreboard.delivered)
    model.drain()
    return {
        "uniform_all_flits_per_port": delivered / (PORTS * args.cycles),
        "grant_wait_max": model.switch.wait_grants_max,
        "grant_front_max": model.switch.front_passed_max,
    }


def isolation(args):
    model = build(args)
    config = model.config
    classes = config.classes
    config.set_masks([0x0F, 0xF0, ALL_SLICES, ALL_SLICES])
    scoreboard = model.scoreboard

    def measure():
        model.run(args.warmup)
        delivered = list(scoreboard.delivered_by_instance)
        latency = list(scoreboard.latency_by_instance)
        model.run(args.cycles)
        count = [after - before for after, before in zip(scoreboard.delivered_by_instance, delivered)]
        wait = [after - before for after, before in zip(scoreboard.latency_by_instance, latency)]
        return count, wait

    # instance 1 offers one flit every four cycles on each port
    for p, cluster in enumerate(model.clusters):
        cluster.streams = [Stream(classes + c, range(4, 8), period=4 * classes, phase=p + 4 * c)
                           for c in range(classes)]
    alone, alone_wait = measure()

    # instance 0 floods slice 0 from every port
    for cluster in model.clusters:
        cluster.streams += [Stream(c, [0]) for c in range(classes)]
    flooded, flooded_wait = measure()
    model.drain()

    window = PORTS * args.cycles
    return {
        "isolation_rate_alone": alone[1] / window,
        "isolation_rate_flooded": flooded[1] / window,
        "isolation_latency_alone": alone_wait[1] / alone[1],
        "isolation_latency_flooded": flooded_wait[1] / flooded[1],
        "isolation_flood_slice_rate": flooded[0] / args.cycles,
        "isolation_change_pct": 100.0 * abs(flooded[1] - alone[1]) / alone[1],
    }


def latency(args):
    model = build(args)
    probes = []
    for p, cluster in enumerate(model.clusters):
        probe = Stream(0, [(p + 3) % SLICES], start=args.warmup + 40 * p, count=1)
        cluster.streams = [probe]
        probes.append(probe)
    model.run(args.warmup + 40 * PORTS)
    model.drain()
    latencies = [probe.last.delivered - probe.last.presented for probe in probes]
    return {"empty_vc_latency_cycles": max(latencies)}


def starvation(args):
    # The probe is sent at four phases, because a withdrawn request comes
    # back every four cycles and only some phases starve.
    waits = []
    starved = 0
    for offset in range(4):
        model = build(args, withdraw=args.withdraw)
        classes = model.config.classes
        for cluster in model.clusters[1:5]:
            cluster.streams = [Stream(c, [0]) for c in range(classes)]
        probe = Stream(0, [0], start=args.warmup + offset, count=1)
        model.clusters[0].streams = [probe]
        model.run(args.warmup + offset)
        for _ in range(args.cycles):
            model.step()
            if probe.last is not None and probe.last.delivered is not None:
                break
        if probe.last.delivered is None:
            starved += 1
            waits.append(model.cycle - probe.last.presented)
        else:
            waits.append(probe.last.delivered - probe.last.presented)
        model.drain()
    return {
        "starvation_wait_cycles": max(waits),
        "starvation_starved_phases": starved,
    }


def sizing(args):
    pool = POOL_ENTRIES // args.vcs
    return {f"uniform_flits_per_port_w{window}": uniform_rate(args, window)
            for window in (2, 4, 6, 8, 10, 12) if window <= pool}


def mask_change(args):
    model = build(args)
    config = model.config
    for cluster in model.clusters:
        cluster.streams = [Stream(c, range(SLICES)) for c in range(config.classes)]
    model.run(args.warmup)
    config.set_masks([0x0F] + [ALL_SLICES] * (INSTANCES - 1))
    model.run(args.cycles)
    model.drain()
    return {
        "mask_change_drops": sum(port.drop_mask for port in model.ports),
        "mask_change_void_slots": model.switch.void_slots,
    }


SCENARIOS = {
    "permutation": permutation,
    "uniform": uniform,
    "uniform_all": uniform_all,
    "isolation": isolation,
    "latency": latency,
    "starvation": starvation,
    "sizing": sizing,
    "mask_change": mask_change,
}


# ============================================================================
# Command line
# ============================================================================

def parser():
    options = argparse.ArgumentParser(description="Cobia-XBAR reference model")
    options.add_argument("scenario", choices=list(SCENARIOS))
    options.add_argument("--window", type=int, default=WINDOW)
    options.add_argument("--cycles", type=int, default=2000)
    options.add_argument("--warmup", type=int, default=500)
    options.add_argument("--seed", type=int, default=1)
    options.add_argument("--vcs", type=int, default=VCS_PER_PORT, choices=(8, 12))
    options.add_argument("--slice-delay", type=int, default=SLICE_DELAY)
    options.add_argument("--withdraw", action="store_true",
                         help="return every request that is not accepted")
    return options


def run_scenario(name, **overrides):
    args = parser().parse_args([name])
    for key, value in overrides.items():
        setattr(args, key, value)
    return SCENARIOS[name](args)


def main(argv=None):
    args = parser().parse_args(argv)
    for name, value in SCENARIOS[args.scenario](args).items():
        text = f"{value:.3f}" if isinstance(value, float) else str(value)
        print(f"FIGURE {name} {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
