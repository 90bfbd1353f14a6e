#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tsu_model import BANKS, bin_words  # noqa: E402

BATCH_GOAL = 620


# box conventions: (tx0, tx1, ty0, ty1) in tiles, tile t in bank t mod 4

def bank_columns(box, bank):
    first = (box[0] + 3 - bank) >> 2
    limit = (box[1] + 4 - bank) >> 2
    return max(0, limit - first)


def box_bank_pairs(box):
    rows = box[3] - box[2] + 1
    return [bank_columns(box, b) * rows for b in range(BANKS)]


def tile_words(boxes):
    words = {}
    for word in bin_words(boxes):
        words[word[1]] = words.get(word[1], 0) + 1
    return [words[tile] for tile in sorted(words)]


@dataclass(frozen=True)
class Scheme:
    name: str = "present"
    policy: str = "lowest"
    depth: int = 16
    short: int = 24
    margin: int = 4
    rescue: int = 0
    early: bool = False
    private: bool = False
    latency: int = 3
    handoff: bool = False
    sync: bool = False
    shared: bool = False
    # entries that a shared queue keeps for the batch before, whose reads would otherwise find no room
    reserve: int = 16
    boxes: int = 2
    write_port: bool = False


PRESENT = Scheme()


@dataclass(frozen=True)
class Timing:
    front: int = 11
    window: int = 13
    lead: int = 0
    write: int = 2
    scan: int = 19
    readout: bool = True
    admit: int = 3
    # beats that the admission queue takes beyond its settled fill before it stalls the front end
    headroom: int = 3


TIMING = Timing()


class Prepared:
    def __init__(self, boxes):
        self.boxes = list(boxes)
        self.count = len(self.boxes)
        pairs = [box_bank_pairs(box) for box in self.boxes]
        self.total = [sum(p[b] for p in pairs) for b in range(BANKS)]
        self.tiles = tile_words(self.boxes)
        words = (self.count + 1) // 2
        # pairs of each box of a word that touches a bank, in survivor order
        self.word_bank = [[[pairs[n][b] for n in (2 * w, 2 * w + 1) if n < self.count and pairs[n][b]]
                           for b in range(BANKS)] for w in range(words)]
        self.word_pairs = [[sum(q) for q in self.word_bank[w]] for w in range(words)]
        # the same with survivor numbers, for banks that took the word's first box from the counting stage
        self.word_bank_numbered = [[[(n, pairs[n][b]) for n in (2 * w, 2 * w + 1) if n < self.count and pairs[n][b]]
                                    for b in range(BANKS)] for w in range(words)]
        self.pairs = pairs
        quads = (self.count + 3) // 4
        self.quad_bank = [[[pairs[n][b] for n in range(4 * w, min(4 * w + 4, self.count)) if pairs[n][b]]
                           for b in range(BANKS)] for w in range(quads)]
        self.quad_pairs = [[sum(q) for q in self.quad_bank[w]] for w in range(quads)]

    def store_words(self, boxes):
        return self.quad_bank if boxes == 4 else self.word_bank

    def store_pairs(self, boxes):
        return self.quad_pairs if boxes == 4 else self.word_pairs


class Bank:
    def __init__(self, scheme):
        self.queue = []
        self.free = scheme.depth
        self.frees = [scheme.depth, scheme.depth]
        self.work = 0
        self.arriving = 0
        self.short = True
        self.replay = None
        self.flight = []
        self.state = "empty"
        self.in_parity = 0
        self.run_parity = 0
        self.run_batch = None
        self.emit_left = 0
        self.loop_last = False
        self.count_held = [False, False]
        self.held_batch = [None, None]
        self.total = [0, 0]
        self.rot_held = False
        self.rot_done = False
        self.mem_busy = [False, False]
        self.mem_done = False
        self.release_parity = 0


def queued(bank, batch_parity):
    return sum(1 for entry in bank.queue if entry[0] % 2 == batch_parity)


class Readout:
    def __init__(self):
        self.batch = 0
        self.index = 0
        self.w1 = None
        self.w2 = None
        self.w3 = None
        self.fifo = []
        self.cur = None
        self.flush = False
        self.rot_release = False
        self.release_wait = False


def step_readout(out, rot_full, prepared):
    tiles = prepared[out.batch].tiles if out.batch < len(prepared) else []
    walk_ok = all(rot_full) and not out.rot_release and not out.release_wait
    found = out.index < len(tiles)
    in_flight = (out.w1 is not None) + (out.w2 is not None) + (out.w3 is not None)
    fire_walk = walk_ok and found and in_flight + len(out.fifo) < 4
    walk_end = out.w1 is not None and not found

    fire = out.cur is not None and not out.flush
    tile_done = fire and out.cur[0] == 1
    free = out.cur is None or tile_done
    take_fifo = free and bool(out.fifo)
    take_w3 = free and not out.fifo and out.w3 is not None
    cur = out.cur
    if fire:
        cur = [cur[0] - 1, cur[1]]
    if take_fifo:
        cur = list(out.fifo.pop(0))
    elif take_w3:
        cur = list(out.w3)
    elif tile_done:
        cur = None
    if out.w3 is not None and not take_w3:
        out.fifo.append(out.w3)
    out.flush = tile_done and out.cur[1]
    out.cur = cur

    w3 = None
    if out.w2 is not None:
        w3 = (out.w2[0], out.w2[1])
    w2 = None
    if out.w1 is not None:
        w2 = (out.w1, walk_end)
    out.w3 = w3
    out.w2 = w2
    out.w1 = tiles[out.index] if fire_walk else None
    if fire_walk:
        out.index += 1
    out.release_wait = out.rot_release
    out.rot_release = walk_end
    if walk_end:
        out.batch += 1
        out.index = 0
    return walk_end


class Result:
    def __init__(self, nb):
        self.accept = [None] * nb
        self.close = [None] * nb
        self.first_write = [None] * nb
        self.last_write = [None] * nb
        self.bank_first = [[None] * BANKS for _ in range(nb)]
        self.bank_last = [[None] * BANKS for _ in range(nb)]
        self.idle = [[0] * BANKS for _ in range(nb)]
        self.peak_boxes = 0
        self.figures = [None] * nb


def choose(scheme, masks, keys):
    if not masks:
        return None
    union = 0
    for m in masks.values():
        union |= m
    if union == 0:
        return None
    lowest_all = (union & -union).bit_length() - 1
    if scheme.policy == "lowest":
        return lowest_all
    candidates = [(keys[b], (m & -m).bit_length() - 1) for b, m in masks.items() if m]
    best = min(candidates)
    if scheme.policy == "urgent":
        return best[1]
    if scheme.policy == "tiered":
        starving = [c[1] for c in candidates if c[0] < scheme.rescue]
        return min(starving) if starving else lowest_all
    if scheme.policy == "rescue":
        starving = [c for c in candidates if c[0] < scheme.rescue]
        if starving:
            return min(starving)[1]
        return lowest_all
    raise ValueError(scheme.policy)


def simulate(batches, scheme=PRESENT, timing=TIMING, limit=40000):
    prepared = [Prepared(boxes) for boxes in batches]
    nb = len(prepared)
    assert scheme.boxes in (2, 4) and not (scheme.boxes == 4 and scheme.handoff)
    store_words = [p.store_words(scheme.boxes) for p in prepared]
    store_pairs = [p.store_pairs(scheme.boxes) for p in prepared]
    beats = [(k, n) for k in range(nb) for n in range(prepared[k].count)]
    accept = [None] * len(beats)
    counted = [None] * len(beats)
    next_accept = 0
    next_count = 0
    result = Result(nb)

    banks = [Bank(scheme) for _ in range(BANKS)]
    out = Readout()

    maps = [[0, 0] for _ in range(BANKS)]
    quads = [[0, 0] for _ in range(BANKS)]
    store_batch = [None, None]
    parity_busy = [False, False]
    free_cycle = [None, None]
    ready = [False, False]
    ready_at = [None, None]
    counting = [False, False]
    fetched = [[False] * BANKS for _ in range(2)]
    map_empty = [[True] * BANKS for _ in range(2)]
    fetch_parity = [0] * BANKS
    room = [False] * BANKS
    short = [False] * BANKS
    take1 = [None] * BANKS
    take2 = [None] * BANKS
    landing = [0] * BANKS
    asked = [[False] * BANKS for _ in range(2)]
    chosen = [None, None]
    held_events = {}
    store_from = [[None, None] for _ in range(BANKS)]
    scan_done_at = [None, None]
    done_batches = 0

    front_stalled = False

    cycle = 0
    while cycle < limit:
        # front end
        if next_accept < len(beats):
            back = next_accept - timing.window
            settled = back < 0 or (counted[back] is not None and counted[back] <= cycle + timing.lead)
            # a short pause of the count fills the admission queue without a stall; once the queue stalls the
            # front end, it takes beats again only at the settled fill
            if settled:
                front_stalled = False
            elif next_accept - next_count >= timing.window + timing.headroom:
                front_stalled = True
            open_front = settled or (not front_stalled and next_accept - next_count < timing.window + timing.headroom)
            if (next_accept == 0 or cycle > accept[next_accept - 1]) and open_front:
                accept[next_accept] = cycle
                k, n = beats[next_accept]
                if n == 0:
                    result.accept[k] = cycle
                next_accept += 1
        count_now = None
        if next_count < next_accept and cycle >= accept[next_count] + timing.front:
            k, n = beats[next_count]
            ok = True
            if n == 0:
                p = k % 2
                ok = not parity_busy[p] and (free_cycle[p] is None or cycle >= free_cycle[p] + timing.admit)
            if ok:
                count_now = (k, n)
                counted[next_count] = cycle
                next_count += 1

        # own copy of the store in every bank
        if scheme.private:
            for b, bank in enumerate(banks):
                fp = fetch_parity[b]
                live = ready[fp] or (scheme.early and counting[fp])
                if not live or fetched[fp][b]:
                    continue
                if quads[b][fp] == 0:
                    if ready[fp]:
                        fetched[fp][b] = True
                        fetch_parity[b] = 1 - fp
                    continue
                # every word in flight may bring four boxes
                if bank.free - 4 * len(bank.flight) >= 4:
                    m = quads[b][fp]
                    w = (m & -m).bit_length() - 1
                    quads[b][fp] &= ~(1 << w)
                    bank.flight.append((cycle + scheme.latency, store_batch[fp], w))

        # word choice
        active = [(ready[fetch_parity[b]] or (scheme.early and counting[fetch_parity[b]])) and
                  not fetched[fetch_parity[b]][b] and not scheme.private for b in range(BANKS)]
        asking = [active[b] and room[b] and short[b] for b in range(BANKS)]
        keys = [0] * BANKS
        if scheme.policy != "lowest":
            for b, bank in enumerate(banks):
                key = bank.work + bank.arriving
                for item in (bank.replay, take2[b]):
                    if item is not None:
                        key += store_pairs[item[0]][item[1]][b]
                key += (take1[b] is not None) + (asked[0][b] or asked[1][b])
                keys[b] = key
        first = [None, None]
        new_asked = [[False] * BANKS for _ in range(2)]
        for p in range(2):
            masks = {}
            for b in range(BANKS):
                if asking[b] and fetch_parity[b] == p:
                    m = maps[b][p]
                    if asked[p][b] and chosen[p] is not None:
                        m &= ~(1 << chosen[p])
                    masks[b] = m
            first[p] = choose(scheme, masks, keys)
            if scheme.early and not scheme.write_port and count_now is not None and count_now[0] % 2 == p and \
                    (count_now[1] % 2 or count_now[1] == prepared[count_now[0]].count - 1):
                # the store write of the word just completed takes the port next cycle
                first[p] = None
            if first[p] is not None:
                for b, m in masks.items():
                    if scheme.policy == "lowest":
                        new_asked[p][b] = True
                    else:
                        new_asked[p][b] = m != 0 and (m & -m).bit_length() - 1 == first[p]
        hit = [None] * BANKS
        for p in range(2):
            if chosen[p] is None:
                continue
            for b in range(BANKS):
                if asked[p][b] and (maps[b][p] >> chosen[p]) & 1:
                    hit[b] = (store_batch[p], chosen[p])
        arriving = [len(store_words[take2[b][0]][take2[b][1]][b]) if take2[b] else 0 for b in range(BANKS)]
        new_room = []
        for b in range(BANKS):
            need = (scheme.margin + scheme.boxes * (asked[0][b] or asked[1][b]) +
                    scheme.boxes * (take1[b] is not None) + landing[b] + arriving[b])
            free = banks[b].frees[fetch_parity[b]] if scheme.handoff else banks[b].free
            new_room.append(free >= need)

        # banks
        queue_short = [bank.short for bank in banks]
        mem_release = out.flush
        rot_release = out.rot_release
        rot_full = [bank.rot_held for bank in banks]
        start_ok = []
        for bank in banks:
            finishing = bank.state == "done" or (bank.state == "run" and bank.loop_last)
            move_out = finishing and (not bank.rot_held or bank.rot_done)
            mem_free = (not bank.mem_busy[bank.in_parity]) or (bank.mem_done and
                                                               bank.release_parity == bank.in_parity)
            start_ok.append((bank.state == "empty" or move_out) and bank.count_held[bank.in_parity] and mem_free)
        for b, bank in enumerate(banks):
            pushes = []
            if bank.replay is not None:
                batch, word = bank.replay
                if scheme.handoff:
                    from_box = store_from[b][batch % 2]
                    pushes = [[batch, q] for n, q in prepared[batch].word_bank_numbered[word][b] if n >= from_box]
                else:
                    pushes = [[batch, q] for q in store_words[batch][word][b]]
            while bank.flight and bank.flight[0][0] == cycle:
                _, batch, word = bank.flight.pop(0)
                pushes += [[batch, q] for q in prepared[batch].quad_bank[word][b]]
            finishing = bank.state == "done" or (bank.state == "run" and bank.loop_last)
            move_out = finishing and (not bank.rot_held or bank.rot_done)
            mem_free = (not bank.mem_busy[bank.in_parity]) or (bank.mem_done and
                                                               bank.release_parity == bank.in_parity)
            move_in = (bank.state == "empty" or move_out) and bank.count_held[bank.in_parity] and mem_free
            if scheme.sync and move_in:
                # every bank starts a batch in the same cycle
                move_in = all(start_ok)
            base = bank.total[bank.in_parity] if move_in else bank.emit_left
            if move_in:
                run_batch = bank.held_batch[bank.in_parity]
            else:
                run_batch = bank.run_batch
            if scheme.handoff:
                heads = [i for i, entry in enumerate(bank.queue) if entry[0] == run_batch]
                head_index = heads[0] if heads else None
            else:
                head_index = 0 if bank.queue else None
            emit = head_index is not None and base != 0 and (move_in or bank.state == "run")
            final = base == 1
            if move_in:
                bank.run_batch = bank.held_batch[bank.in_parity]
            if emit:
                head = bank.queue[head_index]
                assert head[0] == bank.run_batch, (cycle, b, head, bank.run_batch)
                head[1] -= 1
                if head[1] == 0:
                    bank.queue.pop(head_index)
                batch = bank.run_batch
                w = cycle + timing.write
                if result.first_write[batch] is None:
                    result.first_write[batch] = w
                if result.bank_first[batch][b] is None:
                    result.bank_first[batch][b] = w
                result.last_write[batch] = max(result.last_write[batch] or 0, w)
                result.bank_last[batch][b] = w
            elif bank.state == "run" or move_in:
                result.idle[bank.run_batch][b] += 1
            bank.queue.extend(pushes)
            result.peak_boxes = max(result.peak_boxes, len(bank.queue))

            bank.emit_left = base - int(emit)
            old_parity = bank.in_parity
            old_run = bank.run_parity
            if move_in:
                bank.state = "run" if bank.total[old_parity] else "done"
                bank.in_parity = 1 - old_parity
                bank.run_parity = old_parity
            elif move_out:
                bank.state = "empty"
            elif finishing:
                bank.state = "done"
            if move_out:
                bank.count_held[old_run] = False
                bank.rot_held = True
            elif bank.rot_done:
                bank.rot_held = False
            if bank.mem_done:
                bank.mem_busy[bank.release_parity] = False
                bank.release_parity = 1 - bank.release_parity
            if move_out:
                bank.mem_busy[old_run] = True
                done_batches += 1
            bank.rot_done = rot_release
            bank.mem_done = mem_release
            bank.loop_last = emit and final

            new_work = bank.work + bank.arriving - int(emit)
            bank.short = bank.work < scheme.short
            bank.work = new_work
            bank.arriving = sum(q for _, q in pushes)
            if scheme.handoff:
                if scheme.shared:
                    bank.frees = [scheme.depth - len(bank.queue)] * 2
                else:
                    bank.frees = [scheme.depth - queued(bank, p) for p in range(2)]
            bank.free = scheme.depth - len(bank.queue)
            bank.replay = take2[b]

        for b, parity, batch in held_events.pop(cycle, []):
            banks[b].count_held[parity] = True
            banks[b].held_batch[parity] = batch
            banks[b].total[parity] = prepared[batch].total[b]

        if timing.readout:
            step_readout(out, rot_full, prepared)
        else:
            # read-out that frees each batch at once, so that only the replay sets the figure
            walk_end = all(rot_full) and not out.rot_release and not out.release_wait
            out.release_wait = out.rot_release
            out.rot_release = walk_end
            out.flush = walk_end

        # parity free, then admission of the batch two later
        free_now = [False, False]
        for p in range(2):
            if parity_busy[p] and scan_done_at[p] is not None and cycle >= scan_done_at[p] and all(fetched[p]) \
                    and not any(bank.count_held[p] for bank in banks):
                free_now[p] = True

        # controller registers
        new_map_empty = [[maps[b][p] == 0 for b in range(BANKS)] for p in range(2)]
        for p in range(2):
            if chosen[p] is None:
                continue
            for b in range(BANKS):
                if asked[p][b]:
                    maps[b][p] &= ~(1 << chosen[p])
        for b in range(BANKS):
            fp = fetch_parity[b]
            if active[b] and map_empty[fp][b] and ready[fp]:
                fetch_parity[b] = 1 - fp
                fetched[fp][b] = True
        for p in range(2):
            if free_now[p]:
                fetched[p] = [False] * BANKS
                parity_busy[p] = False
                ready[p] = False
                ready_at[p] = None
                scan_done_at[p] = None
                free_cycle[p] = cycle
            elif ready_at[p] is not None and cycle + 1 >= ready_at[p]:
                ready[p] = True
        map_empty = new_map_empty
        room = new_room
        landing = arriving
        take2 = take1
        take1 = hit
        short = queue_short
        asked = new_asked
        for p in range(2):
            chosen[p] = first[p]

        if count_now is not None:
            k, n = count_now
            p = k % 2
            if n == 0:
                parity_busy[p] = True
                store_batch[p] = k
            w = n // scheme.boxes
            if n == 0:
                counting[p] = True
            if scheme.handoff:
                if n == 0:
                    for b in range(BANKS):
                        store_from[b][p] = None
                for b in range(BANKS):
                    q = prepared[k].pairs[n][b]
                    if not q:
                        continue
                    room_left = banks[b].frees[p] > (scheme.reserve if scheme.shared else 0)
                    if store_from[b][p] is None and room_left:
                        banks[b].queue.append([k, q])
                        banks[b].frees[p] -= 1
                        if scheme.shared:
                            banks[b].frees[1 - p] -= 1
                        banks[b].work += q
                    elif store_from[b][p] is None:
                        store_from[b][p] = n
                if n % 2 or n == prepared[k].count - 1:
                    for b in range(BANKS):
                        from_box = store_from[b][p]
                        if from_box is not None and any(m >= from_box for m, _ in prepared[k].word_bank_numbered[w][b]):
                            maps[b][p] |= 1 << w
            elif not scheme.early or (n + 1) % scheme.boxes == 0 or n == prepared[k].count - 1:
                # a word becomes readable only once its last box is written
                for b in range(BANKS):
                    if store_words[k][w][b]:
                        maps[b][p] |= 1 << w
            if scheme.private:
                for b in range(BANKS):
                    if prepared[k].quad_bank[n // 4][b]:
                        quads[b][p] |= 1 << (n // 4)
            if n == prepared[k].count - 1:
                counting[p] = False
                result.close[k] = cycle
                ready_at[p] = cycle + 2
                scan_done_at[p] = cycle + timing.scan
                for b in range(BANKS):
                    held_events.setdefault(cycle + timing.scan - 1, []).append((b, p, k))

        cycle += 1
        if done_batches == nb * BANKS and all(x is not None for x in result.last_write):
            break

    for k in range(nb):
        result.figures[k] = result.last_write[k] - result.accept[k]
    return result


# bench runs

def run_batches(name):
    import gen_cases
    from tsu_model import run
    generator, seed = gen_cases.RUNS[name]
    return [batch.boxes for batch in run(generator(random.Random(seed))).batches]


BENCH = {
    "batch": [(71, 358, 613), (327, 614, 884), (583, 891, 1146), (859, 1162, 1428), (1130, 1426, 1688),
              (1394, 1706, 1969), (1674, 1967, 2232), (1935, 2247, 2512), (2215, 2510, 2768), (2478, 2790, 3054)],
    "uneven": [(71, 358, 613), (327, 614, 998), (583, 891, 1299), (859, 1276, 1555)],
    "readout": [(71, 358, 613), (327, 614, 869), (583, 891, 1146), (859, 1235, 1490), (1122, 1509, 1764)],
    "adverse": [(71, 358, 613), (327, 614, 999), (583, 891, 1314), (859, 1277, 1602), (1245, 1603, 1909),
                (1560, 1910, 2287), (1848, 2237, 2543), (2155, 2565, 2942), (2533, 2825, 3246), (2793, 3220, 3502),
                (3188, 3524, 3901), (3492, 3780, 4207), (3748, 4179, 4559)],
}
BENCH_ORIGIN = 71

# the same runs of the derivative, whose adverse run holds its own orders
BENCH_COPIES = {
    "batch": [(71, 358, 613), (327, 614, 869), (583, 891, 1146), (859, 1148, 1403), (1115, 1424, 1679),
              (1392, 1681, 1936), (1648, 1957, 2212), (1925, 2225, 2480), (2193, 2490, 2745), (2458, 2758, 3013)],
    "uneven": [(71, 358, 613), (327, 614, 869), (583, 891, 1146), (859, 1147, 1402)],
    "readout": [(71, 358, 613), (327, 614, 869), (583, 891, 1146), (859, 1235, 1490), (1122, 1509, 1764)],
    "adverse_b": [(71, 358, 613), (327, 614, 869), (583, 891, 1146), (859, 1147, 1402), (1115, 1424, 1679),
                  (1392, 1680, 1935), (1648, 1957, 2212), (1925, 2213, 2468), (2181, 2490, 2745), (2458, 2749, 3004),
                  (2714, 3023, 3278), (2991, 3282, 3537), (3247, 3556, 3811), (3524, 3815, 4070), (3780, 4089, 4344),
                  (4057, 4348, 4603), (4313, 4622, 4877), (4590, 4881, 5136), (4846, 5155, 5410), (5123, 5414, 5669)],
}


def calibration(timing=TIMING, scheme=PRESENT, bench=None):
    rows = []
    for name, expected in (BENCH if bench is None else bench).items():
        result = simulate(run_batches(name), scheme, timing)
        for k, (accept, first, last) in enumerate(expected):
            got = (result.accept[k] + BENCH_ORIGIN, result.first_write[k] + BENCH_ORIGIN,
                   result.last_write[k] + BENCH_ORIGIN)
            rows.append((name, k, (accept, first, last, last - accept), got + (got[2] - got[0],)))
    return rows


# adversarial search over evenly spread orders

def background(seed):
    import replay_orders
    return replay_orders.all_bank(random.Random(seed))


REPLAY_ONLY = replace(TIMING, readout=False)


def figure(scheme, boxes, sequence=True, timing=REPLAY_ONLY):
    if sequence:
        return max(simulate([background(1), boxes, boxes, background(2)], scheme, timing).figures)
    return simulate([boxes], scheme, timing).figures[0]


def pattern_figure(scheme, boxes, length=6, timing=REPLAY_ONLY):
    # every sequence of up to length batches, each the order or an all-bank batch, with the order at least once
    worst = (0, "")
    for size in range(1, length + 1):
        for mask in range(1, 1 << size):
            batches = [boxes if (mask >> i) & 1 else background(i) for i in range(size)]
            value = max(simulate(batches, scheme, timing).figures)
            shape = "".join("X" if (mask >> i) & 1 else "A" for i in range(size))
            worst = max(worst, (value, shape))
    return worst


def _pattern(args):
    scheme, name, boxes = args
    return pattern_figure(scheme, boxes), name


def _score(args):
    scheme, boxes = args
    return figure(scheme, boxes, False), figure(scheme, boxes, True)


def _climb(args):
    import replay_orders
    scheme, boxes, steps, seed = args
    rng = random.Random(seed)
    best = figure(scheme, boxes)
    for _ in range(steps):
        trial = replay_orders.mutate(boxes, rng)
        value = figure(scheme, trial)
        if value >= best:
            boxes, best = trial, value
    return best, boxes


def search(scheme, randoms=400, climbs=4, steps=150, seed=1, workers=4, extra=(), maker=None):
    import multiprocessing
    import replay_orders
    rng = random.Random(seed)
    named = list(replay_orders.constructed(seed).items()) + list(extra)
    maker = maker or replay_orders.family
    named += [(f"random {i}", maker(rng)) for i in range(randoms)]
    with multiprocessing.Pool(workers) as pool:
        scores = pool.map(_score, [(scheme, boxes) for _, boxes in named], chunksize=8)
        ranked = sorted(zip(scores, range(len(named))), key=lambda item: (item[0][1], item[0][0]), reverse=True)
        starts = [named[i] for _, i in ranked[:climbs]]
        climbed = pool.map(_climb, [(scheme, boxes, steps, seed + i) for i, (_, boxes) in enumerate(starts)])
    table = {name: score for (name, _), score in zip(named, scores)}
    worst_single = max((score[0], name) for name, score in table.items())
    worst_sequence = max((score[1], name) for name, score in table.items())
    best_climb = max(range(len(climbed)), key=lambda i: climbed[i][0])
    climb_value, climb_boxes = climbed[best_climb]
    return {
        "scheme": scheme,
        "table": table,
        "worst single": worst_single,
        "worst sequence": worst_sequence,
        "climbed": (climb_value, f"climbed from {starts[best_climb][0]}", climb_boxes),
        "climb single": figure(scheme, climb_boxes, False),
        "orders": dict(named),
    }


def dump(out, path):
    # the worst orders of a search as literals, for the named entries of replay_orders.py
    orders = out["orders"]
    picks = [("worst single", out["worst single"][1]), ("worst sequence", out["worst sequence"][1])]
    with open(path, "w") as handle:
        for label, name in picks:
            handle.write(f"# {label}: {name} {out['table'][name]}\n{orders[name]!r}\n")
        handle.write(f"# climbed: {out['climbed'][1]} {out['climbed'][0]} single {out['climb single']}\n"
                     f"{out['climbed'][2]!r}\n")


# candidates

CANDIDATES = {
    "present": PRESENT,
    "a32": Scheme("a: lowest first, 32 boxes", depth=32, short=48),
    "a64": Scheme("a: lowest first, 64 boxes", depth=64, short=96),
    "b16": Scheme("b: urgency first, 16 boxes", "urgent"),
    "b64": Scheme("b: urgency first, 64 boxes", "urgent", depth=64, short=96),
    "c64": Scheme("c: sweep and rescue, 64 boxes", "rescue", depth=64, short=96, rescue=16),
    "d64": Scheme("d: starving first, 64 boxes", "tiered", depth=64, short=1 << 20, rescue=8),
    "e32": Scheme("e: early, starving first, 32 boxes", "tiered", depth=32, short=1 << 20, rescue=8, early=True),
    "e48": Scheme("e: early, starving first, 48 boxes", "tiered", depth=48, short=1 << 20, rescue=8, early=True),
    "e64": Scheme("e: early, starving first, 64 boxes", "tiered", depth=64, short=1 << 20, rescue=8, early=True),
    "f64": Scheme("f: early, lowest first, 64 boxes", depth=64, short=1 << 20, early=True),
    "q32": Scheme("q: four-box words, early, starving first, 32 boxes", "tiered", depth=32, short=1 << 20, rescue=8,
                  early=True, boxes=4, write_port=True),
    "q48": Scheme("q: four-box words, early, starving first, 48 boxes", "tiered", depth=48, short=1 << 20, rescue=8,
                  early=True, boxes=4, write_port=True),
    "q64": Scheme("q: four-box words, early, starving first, 64 boxes", "tiered", depth=64, short=1 << 20, rescue=8,
                  early=True, boxes=4, write_port=True),
    "ql64": Scheme("q: four-box words, early, lowest first, 64 boxes", depth=64, short=24, early=True, boxes=4,
                   write_port=True),
    "qu64": Scheme("q: four-box words, early, fewest pairs first, 64 boxes", "urgent", depth=64, short=1 << 20,
                   early=True, boxes=4, write_port=True),
    "p16": Scheme("p: own copy in every bank, 16 boxes", depth=16, private=True),
    "p20": Scheme("p: own copy in every bank, 20 boxes", depth=20, private=True),
    "p24": Scheme("p: own copy in every bank, 24 boxes", depth=24, private=True),
    "h32": Scheme("h: hand-off, fewest pairs first, 32 boxes", "urgent", depth=32, short=1 << 20, handoff=True),
    "h48": Scheme("h: hand-off, fewest pairs first, 48 boxes", "urgent", depth=48, short=1 << 20, handoff=True),
    "h64": Scheme("h: hand-off, fewest pairs first, 64 boxes", "urgent", depth=64, short=1 << 20, handoff=True),
    "hs64": Scheme("h: hand-off, same start, fewest pairs first, 64 boxes", "urgent", depth=64, short=1 << 20,
                   handoff=True, sync=True),
    "hl40": Scheme("h: hand-off, lowest first, 40 boxes", depth=40, short=1 << 20, handoff=True),
    "hl64": Scheme("h: hand-off, lowest first, 64 boxes", depth=64, short=1 << 20, handoff=True),
    "hr64": Scheme("h: hand-off, 64 boxes in one queue a bank", "urgent", depth=64, short=1 << 20, handoff=True,
                   shared=True),
}


def worst_orders():
    import replay_orders
    named = list(replay_orders.WORST.items())
    for group in ("WORST_A", "WORST_B"):
        named += list(getattr(replay_orders, group, {}).items())
    return named


def self_test():
    failures = 0
    checks = [("block", calibration()), ("copies", calibration(scheme=CANDIDATES["p20"], bench=BENCH_COPIES))]
    for design, rows in checks:
        for name, k, expected, got in rows:
            drift = max(abs(a - b) for a, b in zip(expected, got))
            status = "ok" if drift <= 2 else "FAIL"
            failures += drift > 2
            print(f"{status:4s} {design:6s} {name:9s} batch {k}: bench {expected}, model {got}")
    import replay_orders
    ar1 = figure(PRESENT, replay_orders.ar1(random.Random(1)))
    status = "ok" if abs(ar1 - 716) <= 2 else "FAIL"
    failures += abs(ar1 - 716) > 2
    print(f"{status:4s} AR-1 order, present scheme, batch figure {ar1}")
    print("self-test", "failed" if failures else "passed")
    return 1 if failures else 0


def read_out_hold():
    # each bench run's figures with the read-out's limit and with the read-out freed, and a run of 352-word
    # batches, whose read-out the bin-list stream cannot keep pace with
    import gen_cases
    rng = random.Random(1)
    long_run = [gen_cases.long_lists(rng) for _ in range(6)]
    runs = [(name, run_batches(name)) for name in BENCH] + [("352 words each", long_run)]
    for name, batches in runs:
        held = simulate(batches, PRESENT, TIMING).figures
        freed = simulate(batches, PRESENT, REPLAY_ONLY).figures
        print(f"{name:16s} with read-out {held}")
        print(f"{'':16s} read-out freed {freed}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--scheme", default="p20", choices=sorted(CANDIDATES))
    parser.add_argument("--search", action="store_true")
    parser.add_argument("--randoms", type=int, default=400)
    parser.add_argument("--steps", type=int, default=150)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--orders", action="store_true")
    parser.add_argument("--read-out", action="store_true")
    parser.add_argument("--sequences", action="store_true")
    parser.add_argument("--aimed", action="store_true")
    parser.add_argument("--climbs", type=int, default=4)
    parser.add_argument("--dump")
    parser.add_argument("--with-worst", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.read_out:
        read_out_hold()
        return 0
    scheme = CANDIDATES[args.scheme]
    if args.sequences:
        import multiprocessing
        import replay_orders
        named = list(replay_orders.constructed().items()) + worst_orders()
        with multiprocessing.Pool(args.workers) as pool:
            found = pool.map(_pattern, [(scheme, name, boxes) for name, boxes in named])
        for (value, shape), name in found:
            print(f"{name:40s} {value:4d}  {shape}")
        (value, shape), name = max(found)
        print(f"{scheme.name}: worst over sequences of up to six batches {value} ({name}, {shape})")
        return 0
    if args.search or args.aimed:
        import replay_orders
        maker = replay_orders.split_family if args.aimed else None
        extra = worst_orders() if args.with_worst else ()
        out = search(scheme, args.randoms, args.climbs, args.steps, workers=args.workers, extra=extra, maker=maker)
        if args.dump:
            dump(out, args.dump)
        print(f"{scheme.name}: worst single {out['worst single']}, worst sequence {out['worst sequence']}, "
              f"climbed {out['climbed'][0]} ({out['climbed'][1]}, single {out['climb single']})")
        return 0
    if args.orders:
        import replay_orders
        for name, boxes in list(replay_orders.constructed().items()) + worst_orders():
            print(f"{name:32s} single {figure(scheme, boxes, False):4d}  sequence {figure(scheme, boxes):4d}")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
