import random

BANKS = 4
SURVIVORS = 256
BANK_PAIRS = 256


def box_bank_pairs(box):
    rows = box[3] - box[2] + 1
    pairs = [0] * BANKS
    for column in range(box[0], box[1] + 1):
        pairs[column % BANKS] += rows
    return pairs


def check(boxes):
    assert len(boxes) == SURVIVORS, len(boxes)
    totals = [0] * BANKS
    for box in boxes:
        x0, x1, y0, y1 = box
        assert 0 <= x0 <= x1 <= 15 and 0 <= y0 <= y1 <= 15, box
        for b, q in enumerate(box_bank_pairs(box)):
            totals[b] += q
    assert totals == [BANK_PAIRS] * BANKS, totals
    return boxes


# box shapes

def column(bank, rows, rng=None, slot=0, top=None):
    x = bank + 4 * (slot % 4)
    y0 = (rng.randrange(17 - rows) if rng else 0) if top is None else min(top, 16 - rows)
    return (x, x, y0, y0 + rows - 1)


def row_box(first_bank, width, rows=1, rng=None):
    x0 = first_bank
    if rng:
        x0 = first_bank + 4 * rng.randrange((16 - first_bank - width) // 4 + 1)
    y0 = rng.randrange(17 - rows) if rng else 0
    return (x0, x0 + width - 1, y0, y0 + rows - 1)


def heights(total, count, rng=None, even=True):
    # split total pairs into count columns of 1 to 16 rows
    assert count <= total <= 16 * count, (total, count)
    if even or rng is None:
        base, extra = divmod(total, count)
        return [base + (i < extra) for i in range(count)]
    values = [1] * count
    left = total - count
    while left:
        i = rng.randrange(count)
        if values[i] < 16:
            values[i] += 1
            left -= 1
    return values


def columns_for(bank, total, count, rng=None, even=True):
    return [column(bank, h, rng, i) for i, h in enumerate(heights(total, count, rng, even))]


# constructed orders

def all_bank(rng):
    return [row_box(rng.randrange(4), 4, 1, rng) for _ in range(SURVIVORS)]


def bank_by_bank(order=(0, 1, 2, 3), rng=None):
    boxes = []
    for b in order:
        boxes += columns_for(b, BANK_PAIRS, 64, rng)
    return boxes


def sr2(rng):
    # bank 0 tall first, one row across all banks, then tall in banks 1 to 3
    boxes = columns_for(0, 128, 32, rng)
    boxes += [row_box(0, 4, 1, rng) for _ in range(128)]
    for b in (1, 2, 3):
        boxes += columns_for(b, 128, 32, rng)
    return boxes


def ar1(rng):
    boxes = []
    for word in range(128):
        row = rng.randrange(14)
        if word < 64:
            boxes += [(3, 4, row, row), (0, 1, row, row + 2)]
        else:
            boxes += [(1, 2, row, row), (2, 3, row, row + 2)]
    return boxes


def ar1_rotated(rng, shift):
    return [tuple(v + shift if i < 2 else v for i, v in enumerate(box)) if box[1] + shift <= 15 else
            (box[0] + shift - 4, box[1] + shift - 4, box[2], box[3]) for box in ar1(rng)]


def one_pair_bank(rng, bank=3, tail_first=False):
    # one pair of the bank in every box, the rest of its pairs in tall columns of the others
    boxes = []
    others = [b for b in range(BANKS) if b != bank]
    # bank: 256 boxes of one pair would use every survivor, so half the words carry two, half one
    singles = 128
    big = heights(BANK_PAIRS - singles, 8)
    stream = [column(bank, 1, rng, i) for i in range(singles)]
    fill = []
    for b in others:
        fill += columns_for(b, BANK_PAIRS, 40, rng)
    rng.shuffle(fill)
    bigs = [column(bank, h, rng, i) for i, h in enumerate(big)]
    body = []
    for i in range(128):
        body.append(stream[i])
        body.append(fill[i] if i < len(fill) else None)
    rest = fill[128:] + bigs
    body = [b for b in body if b is not None] + rest
    body = body[:SURVIVORS]
    return body if not tail_first else body[::-1]


def quarters(rng, shift=0):
    # each bank dense in its own quarter of the store, thin elsewhere
    boxes = [None] * SURVIVORS
    thin = 12
    for b in range(BANKS):
        quarter = (b + shift) % 4
        dense = [i for i in range(64 * quarter, 64 * quarter + 64)]
        boxes_b = columns_for(b, BANK_PAIRS - thin, 64 - thin, rng)
        for i, box in zip(dense, boxes_b):
            boxes[i] = box
    free = [i for i in range(SURVIVORS) if boxes[i] is None]
    singles = []
    for b in range(BANKS):
        singles += [column(b, 1, rng, j) for j in range(thin)]
    rng.shuffle(singles)
    for i, box in zip(free, singles):
        boxes[i] = box
    return boxes


def back_loaded(rng, bank=0, words=8):
    # one bank's pairs all in the last words, the others one row wide from the start
    tall = columns_for(bank, BANK_PAIRS, 2 * words, rng)
    others = [b for b in range(BANKS) if b != bank]
    rest = []
    count = SURVIVORS - len(tall)
    per = count // 3
    sizes = [per + (i < count - 3 * per) for i in range(3)]
    for b, n in zip(others, sizes):
        rest += columns_for(b, BANK_PAIRS, n, rng)
    rng.shuffle(rest)
    return rest + tall


def opposite_ends(rng):
    # banks 0 and 1 at the start, 2 and 3 at the end, in thin then tall boxes
    first = columns_for(0, BANK_PAIRS, 64, rng) + columns_for(1, BANK_PAIRS, 64, rng)
    last = columns_for(2, BANK_PAIRS, 64, rng) + columns_for(3, BANK_PAIRS, 64, rng)
    rng.shuffle(first)
    rng.shuffle(last)
    return first + last


def pairs_per_word(rng, thin=1):
    # banks 0 and 3 thin where banks 1 and 2 are thick, then the reverse
    thick = (BANK_PAIRS - 32 * thin) // 32
    phases = [[thin, thick, thick, thin], [thick, thin, thin, thick]]
    boxes = []
    for rows in phases:
        for i in range(32):
            for b in range(BANKS):
                boxes.append(column(b, rows[b], rng, i))
    return boxes


def tall_wide(rng, big_last=False):
    # three full-screen boxes carry most pairs, one-pair columns the rest
    big = [(0, 15, 0, 15)] * 3
    left = BANK_PAIRS - 3 * 64
    singles = []
    for b in range(BANKS):
        singles += columns_for(b, left, 64 if b == 0 else 63, rng)
    rng.shuffle(singles)
    return singles + big if big_last else big + singles


def wide_boxes(pairs, count, rng=None):
    # count boxes over all four banks, holding the same given pairs in each bank
    values = [1] * count
    left = pairs - count
    assert left >= 0, (pairs, count)
    for i in range(count):
        if left >= 63:
            values[i] = 64
            left -= 63
    for i in range(count):
        if values[i] < 16 and left:
            step = min(left, 16 - values[i])
            values[i] += step
            left -= step
    for i in range(count):
        if left and values[i] == 16:
            step = min(left, 48) // 4 * 4
            values[i] += step
            left -= step
    assert left == 0, (pairs, count, left)
    boxes = []
    for v in values:
        if v <= 16:
            x = 4 * (rng.randrange(4) if rng else 0)
            boxes.append((x, x + 3, 0, v - 1))
        else:
            boxes.append((0, 15, 0, v // 4 - 1))
    return boxes


def thin_thick(rng, thin=60, thin_first=True, stagger=0):
    # one-pair columns, two banks a word, and wide boxes for the rest of every bank
    thins = []
    for i in range(thin):
        for b in range(BANKS):
            thins.append(column(b, 1, rng, i))
    if stagger:
        # the second box of every word belongs to banks that run stagger words behind
        firsts = [box for box in thins if box[0] % 4 in (0, 1)]
        seconds = [box for box in thins if box[0] % 4 in (2, 3)]
        seconds = seconds[-stagger:] + seconds[:-stagger]
        thins = [box for pair in zip(firsts, seconds) for box in pair]
    bigs = wide_boxes(BANK_PAIRS - thin, SURVIVORS - len(thins), rng)
    return thins + bigs if thin_first else bigs + thins


def random_order(rng):
    # random mix of shapes, then columns of one bank to make every bank exactly 256
    while True:
        boxes = []
        totals = [0] * BANKS
        shaped = rng.randrange(40, 200)
        for _ in range(shaped):
            width = rng.choice((1, 1, 2, 2, 3, 4, 4, 5, 8))
            rows = rng.choice((1, 1, 1, 2, 2, 3, 4, 6, 8))
            x0 = rng.randrange(17 - width)
            y0 = rng.randrange(17 - rows)
            box = (x0, x0 + width - 1, y0, y0 + rows - 1)
            pairs = box_bank_pairs(box)
            if any(t + q > BANK_PAIRS - 8 for t, q in zip(totals, pairs)):
                continue
            boxes.append(box)
            totals = [t + q for t, q in zip(totals, pairs)]
        count = SURVIVORS - len(boxes)
        left = [BANK_PAIRS - t for t in totals]
        share = split_count(count, left, rng)
        if share is None:
            continue
        for b in range(BANKS):
            boxes += columns_for(b, left[b], share[b], rng, even=rng.random() < 0.5)
        rng.shuffle(boxes)
        return boxes


def split_count(count, left, rng):
    # columns per bank, each holding 1 to 16 rows
    low = [(q + 15) // 16 for q in left]
    high = list(left)
    if sum(low) > count or sum(high) < count:
        return None
    share = list(low)
    spare = count - sum(low)
    while spare:
        b = rng.randrange(BANKS)
        if share[b] < high[b]:
            share[b] += 1
            spare -= 1
    return share


def constructed(seed=1):
    rng = random.Random(seed)
    orders = {
        "all-bank": all_bank(rng),
        "bank-by-bank": bank_by_bank(),
        "bank-by-bank reversed": bank_by_bank((3, 2, 1, 0)),
        "SR-2": sr2(rng),
        "AR-1": ar1(rng),
        "opposite ends": opposite_ends(rng),
        "pairs per word": pairs_per_word(rng),
        "quarters": quarters(rng),
        "quarters rotated": quarters(rng, 2),
        "tall and wide": tall_wide(rng),
        "tall and wide last": tall_wide(rng, True),
        "thin first": thin_thick(rng, 60),
        "desynchronized": desync(rng),
        "desynchronized 1 3": desync(rng, 1, 3),
        "thin last": thin_thick(rng, 60, False),
        "thin first staggered": thin_thick(rng, 60, True, 40),
        "thin last staggered": thin_thick(rng, 60, False, 40),
    }
    for b in range(BANKS):
        orders[f"one pair bank {b}"] = one_pair_bank(rng, b)
        orders[f"back-loaded bank {b}"] = back_loaded(rng, b)
    orders["AR-5"] = starved_bank(rng)
    orders["late bank 3"] = late_bank(rng, 3, 64)
    orders["late bank 3, wide first"] = late_bank_wide(rng, 3, 13, False)
    orders["full screen first"] = full_screen_first(rng)
    orders["full screen first, bank words"] = full_screen_first(rng, "blocks")
    orders["split pointers"] = split_pointers(rng)
    bad = {}
    for name, boxes in orders.items():
        try:
            check(boxes)
        except AssertionError as error:
            bad[name] = str(error)
    assert not bad, bad
    return orders


def desync(rng, late=0, early=2):
    # bank late starts with tall columns while bank early runs one-pair boxes in the same words, so the
    # two banks want the shared words at different times
    fat = [column(late, 16, rng, i) for i in range(4)]
    late_thin = [column(late, 1, rng, i) for i in range(64)]
    early_thin = [column(early, 1, rng, i) for i in range(128)]
    others = [b for b in range(BANKS) if b not in (late, early)]
    rest = []
    for b in others:
        rest += columns_for(b, 128, 29, rng)
    rng.shuffle(rest)
    slot0 = fat + late_thin + rest + [(0, 15, 0, 15)] * 2
    return [box for pair in zip(slot0, early_thin) for box in pair]


def family(rng):
    # a random member of one of the constructed families
    kind = rng.randrange(10)
    if kind == 9:
        late, early = rng.sample(range(BANKS), 2)
        return desync(rng, late, early)
    if kind == 0:
        return thin_thick(rng, rng.randrange(20, 64), rng.random() < 0.5, rng.choice((0, 0, 8, 20, 40)))
    if kind == 1:
        return back_loaded(rng, rng.randrange(BANKS), rng.randrange(8, 33))
    if kind == 2:
        return quarters(rng, rng.randrange(4))
    if kind == 3:
        return one_pair_bank(rng, rng.randrange(BANKS), rng.random() < 0.5)
    if kind == 4:
        return tall_wide(rng, rng.random() < 0.5)
    if kind == 5:
        return ar1_like(rng)
    if kind == 6:
        return pairs_per_word(rng, rng.choice((1, 2, 3)))
    if kind == 7:
        order = list(range(BANKS))
        rng.shuffle(order)
        boxes = bank_by_bank(order, rng)
        return boxes
    return random_order(rng)


def ar1_like(rng):
    # two halves, each word one thin and one thick box, the banks rotated at random
    shift = rng.randrange(4)
    boxes = []
    for word in range(128):
        row = rng.randrange(14)
        if word < 64:
            pair = [(3, 4, row, row), (0, 1, row, row + 2)]
        else:
            pair = [(1, 2, row, row), (2, 3, row, row + 2)]
        boxes += [rotate(box, shift) for box in pair]
    return boxes


def rotate(box, shift):
    x0, x1, y0, y1 = box
    if x1 + shift > 15:
        x0, x1 = x0 + shift - 4, x1 + shift - 4
    else:
        x0, x1 = x0 + shift, x1 + shift
    return (x0, x1, y0, y1)


def mutate(boxes, rng):
    boxes = list(boxes)
    kind = rng.randrange(6)
    n = len(boxes)
    if kind == 0:
        i, j = rng.randrange(n), rng.randrange(n)
        boxes[i], boxes[j] = boxes[j], boxes[i]
    elif kind == 1:
        i = rng.randrange(n)
        j = min(n, i + rng.randrange(1, 33))
        block = boxes[i:j]
        del boxes[i:j]
        k = rng.randrange(len(boxes) + 1)
        boxes[k:k] = block
    elif kind == 2:
        i = rng.randrange(n)
        j = min(n, i + rng.randrange(2, 65))
        boxes[i:j] = boxes[i:j][::-1]
    elif kind == 3:
        w, v = rng.randrange(n // 2), rng.randrange(n // 2)
        boxes[2 * w:2 * w + 2], boxes[2 * v:2 * v + 2] = boxes[2 * v:2 * v + 2], boxes[2 * w:2 * w + 2]
    else:
        # rows from one single-column box to another of the same bank
        singles = [i for i, box in enumerate(boxes) if box[0] == box[1]]
        if len(singles) < 2:
            return boxes
        i = rng.choice(singles)
        same = [j for j in singles if j != i and boxes[j][0] % 4 == boxes[i][0] % 4]
        if not same:
            return boxes
        j = rng.choice(same)
        hi = boxes[i][3] - boxes[i][2] + 1
        hj = boxes[j][3] - boxes[j][2] + 1
        move = rng.randrange(1, 9)
        move = min(move, hi - 1, 16 - hj)
        if move <= 0:
            return boxes
        boxes[i] = (boxes[i][0], boxes[i][0], 0, hi - move - 1)
        boxes[j] = (boxes[j][0], boxes[j][0], 0, hj + move - 1)
    return boxes

def starved_bank(rng):
    # one-pair boxes of banks 1 to 3, two banks a word, ahead of one-row boxes over columns 0 to 12: banks
    # 1 to 3 always hold a lower word with room, so bank 0 waits for word 96 (design review, AR-5)
    boxes = []
    word = 0
    while len(boxes) < 192:
        for bank in ((1, 2), (2, 3), (3, 1))[word % 3]:
            x = bank + 4 * rng.randrange(4)
            y = rng.randrange(16)
            boxes.append((x, x, y, y))
        word += 1
    boxes += [(0, 12, row % 16, row % 16) for row in range(64)]
    return check(boxes)


# worst orders found by replay_model.py --search for each scheme, each run twice between all-bank batches,
# copied from the search's output; a search with other random orders finds others

WORST = {
    # 731 cycles for the present scheme, climbed from random 1
    "present scheme": [
        (3, 4, 4, 4), (0, 1, 4, 6), (3, 4, 3, 3), (0, 1, 3, 5), (1, 2, 0, 0), (0, 1, 13, 15),
        (3, 4, 9, 9), (0, 1, 9, 11), (3, 4, 1, 1), (0, 1, 12, 14), (3, 4, 11, 11), (0, 1, 11, 13),
        (3, 4, 4, 4), (0, 1, 7, 9), (3, 4, 12, 12), (0, 1, 9, 11), (3, 4, 1, 1), (0, 1, 0, 2),
        (3, 4, 9, 9), (0, 1, 0, 2), (0, 1, 1, 3), (3, 4, 9, 9), (0, 1, 9, 11), (3, 4, 8, 8),
        (0, 1, 8, 10), (3, 4, 3, 3), (0, 1, 3, 5), (3, 4, 9, 9), (0, 1, 9, 11), (3, 4, 1, 1),
        (0, 1, 1, 3), (3, 4, 4, 4), (0, 1, 4, 6), (3, 4, 5, 5), (0, 1, 5, 7), (3, 4, 7, 7),
        (3, 4, 1, 1), (0, 1, 6, 8), (3, 4, 6, 6), (0, 1, 12, 14), (3, 4, 2, 2), (0, 1, 2, 4),
        (3, 4, 13, 13), (0, 1, 9, 11), (3, 4, 12, 12), (0, 1, 12, 14), (0, 1, 2, 4), (0, 1, 5, 7),
        (3, 4, 5, 5), (3, 4, 1, 1), (3, 4, 2, 2), (0, 1, 13, 15), (3, 4, 2, 2), (0, 1, 2, 4),
        (3, 4, 13, 13), (0, 1, 12, 14), (3, 4, 12, 12), (0, 1, 5, 7), (3, 4, 0, 0), (0, 1, 4, 6),
        (3, 4, 6, 6), (0, 1, 0, 2), (3, 4, 13, 13), (0, 1, 1, 3), (3, 4, 6, 6), (0, 1, 6, 8),
        (3, 4, 9, 9), (0, 1, 13, 15), (3, 4, 5, 5), (1, 2, 2, 2), (3, 4, 12, 12), (0, 1, 12, 14),
        (3, 4, 12, 12), (0, 1, 8, 10), (3, 4, 3, 3), (0, 1, 3, 5), (3, 4, 9, 9), (0, 1, 1, 3),
        (3, 4, 9, 9), (0, 1, 9, 11), (3, 4, 6, 6), (0, 1, 6, 8), (3, 4, 2, 2), (0, 1, 2, 4),
        (3, 4, 1, 1), (0, 1, 1, 3), (1, 2, 7, 7), (2, 3, 7, 9), (1, 2, 3, 3), (2, 3, 2, 4),
        (2, 3, 6, 8), (1, 2, 6, 6), (1, 2, 3, 3), (0, 1, 1, 3), (3, 4, 1, 1), (0, 1, 4, 6),
        (3, 4, 4, 4), (0, 1, 7, 9), (3, 4, 7, 7), (0, 1, 1, 3), (3, 4, 1, 1), (0, 1, 8, 10),
        (3, 4, 8, 8), (0, 1, 9, 11), (3, 4, 8, 8), (0, 1, 3, 5), (3, 4, 3, 3), (0, 1, 13, 15),
        (0, 1, 0, 2), (3, 4, 0, 0), (0, 1, 12, 14), (3, 4, 12, 12), (3, 4, 13, 13), (0, 1, 1, 3),
        (3, 4, 1, 1), (0, 1, 6, 8), (3, 4, 6, 6), (0, 1, 1, 3), (3, 4, 9, 9), (0, 1, 13, 15),
        (3, 4, 0, 0), (0, 1, 10, 12), (3, 4, 10, 10), (0, 1, 9, 11), (3, 4, 9, 9), (0, 1, 0, 2),
        (3, 4, 0, 0), (0, 1, 4, 6), (3, 4, 4, 4), (0, 1, 9, 11), (3, 4, 1, 1), (0, 1, 6, 8),
        (3, 4, 0, 0), (0, 1, 12, 14), (3, 4, 12, 12), (2, 3, 12, 14), (0, 1, 1, 3), (2, 3, 2, 4),
        (1, 2, 11, 11), (2, 3, 11, 13), (1, 2, 13, 13), (2, 3, 13, 15), (1, 2, 1, 1), (2, 3, 1, 3),
        (1, 2, 6, 6), (2, 3, 6, 8), (1, 2, 6, 6), (2, 3, 6, 8), (1, 2, 12, 12), (2, 3, 12, 14),
        (2, 3, 5, 7), (1, 2, 1, 1), (1, 2, 13, 13), (2, 3, 13, 15), (1, 2, 4, 4), (2, 3, 4, 6),
        (1, 2, 7, 7), (2, 3, 8, 10), (1, 2, 4, 4), (2, 3, 4, 6), (1, 2, 11, 11), (2, 3, 11, 13),
        (1, 2, 7, 7), (2, 3, 7, 9), (1, 2, 5, 5), (2, 3, 5, 7), (1, 2, 2, 2), (2, 3, 1, 3),
        (1, 2, 3, 3), (2, 3, 3, 5), (1, 2, 10, 10), (2, 3, 10, 12), (1, 2, 5, 5), (2, 3, 5, 7),
        (3, 4, 13, 13), (2, 3, 0, 2), (1, 2, 0, 0), (2, 3, 0, 2), (2, 3, 1, 3), (1, 2, 1, 1),
        (1, 2, 12, 12), (2, 3, 4, 6), (2, 3, 9, 11), (1, 2, 9, 9), (1, 2, 5, 5), (2, 3, 5, 7),
        (2, 3, 3, 5), (1, 2, 1, 1), (1, 2, 12, 12), (2, 3, 12, 14), (1, 2, 8, 8), (2, 3, 7, 9),
        (1, 2, 6, 6), (2, 3, 7, 9), (1, 2, 7, 7), (2, 3, 1, 3), (1, 2, 5, 5), (2, 3, 9, 11),
        (1, 2, 3, 3), (2, 3, 2, 4), (1, 2, 0, 0), (2, 3, 13, 15), (1, 2, 4, 4), (2, 3, 4, 6),
        (1, 2, 3, 3), (2, 3, 3, 5), (1, 2, 3, 3), (2, 3, 1, 3), (1, 2, 13, 13), (2, 3, 0, 2),
        (2, 3, 4, 6), (1, 2, 4, 4), (2, 3, 3, 5), (1, 2, 9, 9), (1, 2, 2, 2), (2, 3, 8, 10),
        (1, 2, 8, 8), (2, 3, 11, 13), (1, 2, 4, 4), (2, 3, 4, 6), (2, 3, 1, 3), (1, 2, 1, 1),
        (1, 2, 5, 5), (2, 3, 10, 12), (1, 2, 4, 4), (2, 3, 3, 5), (2, 3, 3, 5), (1, 2, 1, 1),
        (2, 3, 5, 7), (1, 2, 5, 5), (2, 3, 5, 7), (1, 2, 9, 9), (2, 3, 9, 11), (1, 2, 7, 7),
        (2, 3, 7, 9), (1, 2, 1, 1), (1, 2, 8, 8), (2, 3, 8, 10), (1, 2, 10, 10), (2, 3, 10, 12),
        (1, 2, 12, 12), (2, 3, 12, 14), (2, 3, 13, 15), (1, 2, 11, 11), (2, 3, 11, 13), (1, 2, 8, 8),
        (2, 3, 8, 10), (1, 2, 11, 11), (2, 3, 4, 6), (1, 2, 4, 4), (1, 2, 5, 5), (2, 3, 5, 7),
        (2, 3, 1, 3), (1, 2, 10, 10), (2, 3, 6, 8), (1, 2, 13, 13),
    ],
    # 708 cycles for the deeper queues, 64 boxes, climbed from back-loaded bank 0
    "deeper queues, 64 boxes": [
        (14, 14, 13, 15), (9, 9, 6, 8), (13, 13, 0, 0), (10, 10, 8, 10), (3, 3, 4, 6), (15, 15, 0, 4),
        (14, 14, 11, 13), (2, 2, 1, 3), (11, 11, 2, 4), (11, 11, 5, 7), (3, 3, 11, 14), (2, 2, 10, 12),
        (9, 9, 0, 4), (3, 3, 7, 9), (9, 9, 0, 4), (10, 10, 8, 10), (3, 3, 0, 5), (9, 9, 6, 8),
        (2, 2, 2, 5), (10, 10, 0, 2), (11, 11, 0, 1), (14, 14, 0, 2), (13, 13, 1, 4), (5, 5, 13, 15),
        (6, 6, 0, 0), (2, 2, 0, 0), (2, 2, 2, 4), (11, 11, 3, 5), (1, 1, 0, 0), (11, 11, 0, 3),
        (11, 11, 12, 15), (9, 9, 11, 13), (7, 7, 0, 5), (2, 2, 2, 5), (5, 5, 0, 0), (10, 10, 0, 3),
        (2, 2, 0, 4), (11, 11, 9, 11), (6, 6, 9, 12), (1, 1, 0, 4), (10, 10, 13, 15), (5, 5, 1, 3),
        (14, 14, 0, 6), (15, 15, 3, 6), (13, 13, 6, 8), (2, 2, 4, 6), (14, 14, 13, 15), (9, 9, 0, 4),
        (10, 10, 0, 6), (14, 14, 0, 0), (7, 7, 7, 9), (2, 2, 0, 4), (15, 15, 1, 3), (3, 3, 1, 4),
        (14, 14, 5, 7), (6, 6, 8, 11), (1, 1, 13, 15), (11, 11, 5, 8), (6, 6, 2, 5), (10, 10, 0, 0),
        (7, 7, 3, 5), (14, 14, 13, 15), (6, 6, 7, 9), (14, 14, 0, 6), (2, 2, 0, 0), (11, 11, 0, 2),
        (7, 7, 10, 12), (7, 7, 0, 0), (6, 6, 8, 10), (9, 9, 0, 2), (7, 7, 8, 10), (2, 2, 0, 5),
        (5, 5, 0, 2), (6, 6, 3, 5), (6, 6, 0, 0), (2, 2, 13, 15), (7, 7, 11, 13), (14, 14, 0, 8),
        (15, 15, 0, 4), (9, 9, 9, 12), (7, 7, 9, 11), (11, 11, 0, 4), (11, 11, 0, 0), (2, 2, 12, 14),
        (10, 10, 0, 0), (9, 9, 10, 13), (11, 11, 0, 2), (3, 3, 13, 15), (10, 10, 7, 9), (5, 5, 0, 0),
        (2, 2, 9, 12), (9, 9, 4, 6), (10, 10, 8, 10), (7, 7, 0, 4), (2, 2, 3, 5), (11, 11, 2, 4),
        (7, 7, 8, 11), (1, 1, 10, 13), (7, 7, 0, 4), (3, 3, 11, 13), (3, 3, 4, 6), (6, 6, 0, 0),
        (13, 13, 8, 11), (1, 1, 13, 15), (13, 13, 5, 8), (14, 14, 6, 8), (15, 15, 3, 5), (7, 7, 0, 3),
        (13, 13, 0, 3), (7, 7, 3, 5), (11, 11, 0, 0), (13, 13, 10, 13), (5, 5, 10, 12), (11, 11, 0, 0),
        (9, 9, 13, 15), (15, 15, 12, 14), (13, 13, 10, 12), (3, 3, 5, 7), (14, 14, 0, 5), (6, 6, 1, 3),
        (5, 5, 1, 4), (7, 7, 2, 5), (5, 5, 0, 0), (9, 9, 2, 4), (6, 6, 0, 0), (9, 9, 0, 0),
        (5, 5, 9, 11), (6, 6, 8, 10), (3, 3, 13, 15), (10, 10, 7, 9), (10, 10, 12, 14), (11, 11, 1, 3),
        (11, 11, 0, 0), (3, 3, 12, 14), (13, 13, 0, 4), (3, 3, 5, 7), (1, 1, 0, 1), (7, 7, 0, 4),
        (5, 5, 0, 0), (5, 5, 0, 0), (15, 15, 8, 10), (1, 1, 0, 0), (13, 13, 0, 4), (14, 14, 4, 6),
        (5, 5, 0, 2), (6, 6, 5, 7), (6, 6, 0, 0), (13, 13, 0, 2), (6, 6, 5, 8), (3, 3, 2, 4),
        (15, 15, 1, 4), (9, 9, 0, 1), (3, 3, 2, 4), (1, 1, 1, 3), (15, 15, 0, 5), (14, 14, 10, 12),
        (3, 3, 4, 6), (10, 10, 6, 8), (1, 1, 0, 5), (11, 11, 12, 14), (10, 10, 0, 0), (3, 3, 8, 10),
        (5, 5, 0, 6), (14, 14, 6, 8), (15, 15, 7, 9), (15, 15, 12, 14), (7, 7, 0, 3), (6, 6, 0, 4),
        (11, 11, 10, 12), (15, 15, 0, 0), (5, 5, 7, 9), (2, 2, 0, 3), (6, 6, 3, 5), (7, 7, 6, 8),
        (5, 5, 1, 3), (15, 15, 0, 0), (3, 3, 1, 3), (15, 15, 10, 12), (15, 15, 4, 6), (15, 15, 7, 10),
        (13, 13, 10, 12), (10, 10, 0, 4), (9, 9, 0, 0), (14, 14, 13, 15), (15, 15, 2, 4), (9, 9, 2, 4),
        (14, 14, 7, 9), (13, 13, 13, 15), (2, 2, 0, 0), (15, 15, 2, 4), (2, 2, 13, 15), (9, 9, 0, 0),
        (13, 13, 2, 4), (14, 14, 0, 0), (15, 15, 9, 11), (5, 5, 0, 0), (1, 1, 1, 3), (13, 13, 0, 4),
        (2, 2, 0, 0), (10, 10, 2, 5), (5, 5, 0, 4), (10, 10, 6, 8), (13, 13, 13, 15), (15, 15, 0, 0),
        (13, 13, 0, 0), (1, 1, 7, 9), (1, 1, 6, 8), (10, 10, 11, 13), (13, 13, 0, 4), (6, 6, 1, 3),
        (6, 6, 8, 10), (13, 13, 0, 0), (1, 1, 0, 4), (11, 11, 0, 1), (13, 13, 6, 8), (7, 7, 0, 3),
        (1, 1, 0, 4), (3, 3, 13, 15), (6, 6, 4, 6), (5, 5, 0, 7), (7, 7, 5, 8), (9, 9, 0, 0),
        (5, 5, 10, 13), (3, 3, 6, 9), (9, 9, 0, 0), (5, 5, 8, 10), (1, 1, 0, 0), (1, 1, 0, 4),
        (3, 3, 0, 0), (1, 1, 8, 11), (0, 0, 0, 15), (4, 4, 0, 15), (14, 14, 9, 12), (2, 2, 0, 4),
        (14, 14, 7, 9), (1, 1, 0, 4), (1, 1, 0, 2), (10, 10, 0, 0), (12, 12, 0, 15), (8, 8, 0, 15),
        (9, 9, 0, 5), (10, 10, 9, 12), (7, 7, 6, 8), (1, 1, 6, 8), (8, 8, 0, 15), (12, 12, 0, 15),
        (0, 0, 0, 15), (4, 4, 0, 15), (4, 4, 0, 15), (0, 0, 0, 15), (12, 12, 0, 15), (8, 8, 0, 15),
        (4, 4, 0, 15), (0, 0, 0, 15), (12, 12, 0, 15), (8, 8, 0, 15),
    ],
    # 803 cycles for the urgency first, 64 boxes, climbed from random 467
    "urgency first, 64 boxes": [
        (15, 15, 15, 15), (2, 2, 2, 3), (4, 4, 15, 15), (8, 8, 9, 9), (14, 14, 5, 5), (3, 3, 10, 10),
        (11, 11, 6, 6), (10, 10, 9, 9), (9, 9, 9, 9), (8, 8, 13, 13), (13, 13, 6, 6), (6, 6, 13, 13),
        (11, 11, 11, 11), (5, 5, 9, 9), (7, 7, 10, 10), (1, 1, 2, 2), (4, 4, 15, 15), (12, 12, 9, 9),
        (10, 10, 5, 5), (8, 8, 15, 15), (3, 3, 2, 2), (10, 10, 11, 11), (7, 7, 14, 14), (8, 8, 5, 5),
        (0, 0, 5, 5), (15, 15, 11, 11), (12, 12, 0, 0), (13, 13, 1, 1), (4, 4, 4, 4), (10, 10, 2, 2),
        (11, 11, 2, 2), (2, 2, 15, 15), (12, 12, 14, 14), (11, 11, 9, 9), (0, 0, 13, 13), (15, 15, 15, 15),
        (10, 10, 6, 6), (6, 6, 10, 10), (11, 11, 4, 4), (12, 12, 12, 12), (5, 5, 3, 3), (12, 12, 12, 12),
        (10, 10, 9, 9), (0, 0, 1, 1), (3, 3, 6, 6), (6, 6, 13, 13), (10, 10, 6, 6), (11, 11, 3, 3),
        (15, 15, 11, 11), (8, 8, 2, 2), (3, 3, 8, 8), (2, 2, 12, 12), (0, 0, 15, 15), (5, 5, 5, 5),
        (9, 9, 3, 3), (2, 2, 13, 13), (7, 7, 2, 2), (6, 6, 7, 7), (0, 0, 0, 0), (6, 6, 15, 15),
        (3, 3, 7, 7), (3, 3, 9, 9), (5, 5, 12, 12), (9, 9, 2, 2), (13, 13, 4, 4), (4, 4, 11, 11),
        (1, 1, 13, 13), (3, 3, 8, 8), (1, 1, 10, 10), (1, 1, 1, 1), (3, 3, 9, 9), (15, 15, 15, 15),
        (13, 13, 7, 7), (14, 14, 6, 6), (13, 13, 4, 4), (0, 0, 13, 13), (0, 0, 12, 12), (1, 1, 9, 10),
        (0, 0, 5, 5), (13, 13, 7, 7), (7, 7, 12, 12), (4, 4, 13, 13), (13, 13, 8, 8), (13, 13, 2, 2),
        (9, 9, 5, 5), (0, 0, 6, 6), (14, 14, 5, 5), (12, 12, 8, 8), (2, 2, 12, 12), (7, 7, 3, 3),
        (3, 3, 11, 11), (9, 9, 5, 5), (15, 15, 14, 14), (5, 5, 11, 11), (9, 9, 10, 10), (6, 6, 10, 10),
        (2, 2, 5, 5), (1, 1, 2, 2), (14, 14, 12, 12), (7, 7, 4, 4), (11, 11, 13, 13), (2, 2, 14, 14),
        (8, 8, 12, 12), (6, 6, 5, 5), (15, 15, 4, 4), (6, 6, 6, 6), (9, 9, 5, 5), (5, 5, 11, 11),
        (3, 3, 13, 13), (8, 8, 8, 8), (2, 2, 0, 0), (1, 1, 10, 10), (7, 7, 7, 7), (6, 6, 9, 9),
        (9, 9, 15, 15), (6, 6, 5, 5), (3, 3, 9, 9), (4, 4, 9, 9), (7, 7, 7, 7), (0, 0, 12, 12),
        (4, 4, 14, 14), (3, 3, 5, 5), (5, 5, 3, 3), (14, 14, 12, 12), (11, 11, 15, 15), (3, 3, 7, 8),
        (4, 4, 6, 6), (10, 10, 14, 14), (10, 10, 11, 11), (0, 0, 6, 6), (4, 4, 1, 1), (6, 6, 7, 7),
        (5, 5, 15, 15), (6, 6, 0, 0), (9, 9, 11, 11), (5, 5, 8, 8), (3, 3, 12, 12), (13, 13, 4, 4),
        (4, 4, 1, 1), (8, 8, 1, 1), (14, 14, 1, 1), (2, 2, 0, 0), (12, 12, 0, 0), (7, 7, 9, 9),
        (9, 9, 9, 9), (7, 7, 12, 12), (3, 3, 1, 1), (4, 4, 13, 13), (1, 1, 13, 13), (1, 1, 10, 10),
        (5, 5, 6, 6), (8, 8, 11, 11), (0, 0, 0, 0), (3, 3, 9, 9), (8, 8, 11, 11), (1, 1, 12, 12),
        (1, 1, 14, 14), (1, 1, 0, 0), (12, 12, 10, 10), (6, 6, 6, 6), (8, 8, 3, 3), (11, 11, 3, 3),
        (11, 11, 7, 7), (11, 11, 15, 15), (0, 0, 7, 7), (1, 1, 10, 10), (7, 7, 6, 6), (9, 9, 9, 9),
        (5, 5, 13, 13), (15, 15, 4, 4), (11, 11, 11, 11), (8, 8, 3, 3), (9, 9, 8, 8), (7, 7, 8, 8),
        (9, 9, 3, 3), (8, 8, 2, 2), (14, 14, 6, 6), (15, 15, 0, 0), (4, 4, 0, 0), (12, 12, 15, 15),
        (11, 11, 14, 14), (11, 11, 12, 12), (7, 7, 11, 11), (0, 0, 7, 7), (10, 10, 2, 2), (15, 15, 4, 4),
        (8, 8, 3, 3), (5, 5, 13, 13), (14, 14, 1, 1), (15, 15, 5, 5), (13, 13, 10, 10), (11, 11, 0, 0),
        (15, 15, 12, 12), (10, 10, 3, 3), (11, 11, 13, 13), (12, 12, 11, 11), (8, 8, 13, 13), (12, 12, 11, 11),
        (14, 14, 14, 14), (1, 1, 11, 11), (7, 7, 0, 0), (6, 6, 2, 2), (10, 10, 8, 8), (12, 12, 14, 14),
        (5, 5, 15, 15), (4, 4, 13, 13), (12, 12, 6, 6), (4, 4, 1, 1), (7, 7, 6, 6), (2, 2, 15, 15),
        (2, 2, 6, 6), (14, 14, 14, 14), (1, 1, 11, 11), (9, 9, 10, 10), (15, 15, 9, 9), (12, 12, 7, 7),
        (13, 13, 9, 9), (6, 6, 0, 0), (15, 15, 11, 11), (10, 10, 6, 6), (9, 9, 11, 11), (2, 2, 6, 6),
        (15, 15, 0, 0), (5, 5, 4, 4), (9, 9, 7, 7), (14, 14, 0, 0), (13, 13, 4, 4), (14, 14, 7, 7),
        (5, 5, 13, 13), (7, 7, 4, 4), (14, 14, 6, 6), (8, 8, 14, 14), (10, 10, 6, 6), (5, 5, 2, 2),
        (12, 12, 11, 11), (14, 14, 9, 9), (4, 4, 7, 7), (2, 2, 5, 5), (2, 2, 2, 2), (13, 13, 9, 9),
        (12, 12, 9, 9), (2, 2, 13, 13), (14, 14, 10, 10), (10, 10, 12, 12), (0, 0, 3, 3), (4, 4, 11, 11),
        (0, 0, 5, 5), (6, 6, 11, 11), (13, 13, 11, 11), (10, 10, 14, 14), (2, 2, 6, 6), (13, 13, 1, 1),
        (1, 1, 15, 15), (0, 15, 0, 15), (0, 15, 0, 15), (0, 15, 0, 15),
    ],
    # 681 cycles for the sweep and rescue, 64 boxes, climbed from random 338
    "sweep and rescue, 64 boxes": [
        (10, 10, 2, 2), (6, 6, 5, 5), (4, 4, 14, 14), (5, 5, 6, 6), (13, 13, 15, 15), (14, 14, 7, 7),
        (14, 14, 5, 5), (7, 7, 5, 5), (7, 7, 15, 15), (10, 10, 9, 9), (15, 15, 9, 9), (5, 5, 13, 13),
        (9, 9, 4, 4), (2, 2, 11, 11), (4, 4, 2, 2), (14, 14, 10, 10), (9, 9, 12, 12), (14, 14, 2, 2),
        (3, 3, 12, 12), (0, 0, 12, 12), (8, 8, 4, 4), (14, 14, 3, 3), (12, 12, 13, 13), (4, 4, 14, 14),
        (4, 4, 3, 3), (10, 10, 9, 9), (0, 0, 10, 10), (10, 10, 13, 13), (14, 14, 0, 0), (6, 6, 10, 10),
        (0, 0, 12, 12), (13, 13, 9, 9), (13, 13, 6, 6), (4, 4, 3, 3), (4, 4, 8, 8), (10, 10, 9, 9),
        (0, 0, 12, 12), (6, 6, 15, 15), (0, 0, 13, 13), (9, 9, 3, 3), (9, 9, 12, 12), (15, 15, 8, 8),
        (4, 4, 4, 4), (12, 12, 15, 15), (8, 8, 2, 2), (8, 8, 13, 13), (0, 0, 7, 7), (10, 10, 7, 7),
        (1, 1, 0, 0), (6, 6, 14, 14), (13, 13, 5, 5), (8, 8, 11, 11), (13, 13, 15, 15), (11, 11, 6, 6),
        (11, 11, 12, 12), (12, 12, 2, 2), (12, 12, 12, 12), (12, 12, 0, 0), (0, 0, 12, 12), (8, 8, 15, 15),
        (15, 15, 7, 7), (4, 4, 12, 12), (10, 10, 9, 9), (1, 1, 7, 7), (6, 6, 2, 2), (10, 10, 3, 3),
        (9, 9, 0, 0), (2, 2, 5, 5), (8, 8, 5, 5), (4, 4, 12, 12), (12, 12, 14, 14), (1, 1, 14, 14),
        (7, 7, 1, 1), (13, 13, 3, 3), (0, 0, 0, 0), (9, 9, 13, 13), (4, 4, 14, 14), (11, 11, 3, 3),
        (3, 3, 15, 15), (13, 13, 14, 14), (5, 5, 3, 3), (4, 4, 15, 15), (6, 6, 4, 4), (2, 2, 14, 14),
        (11, 11, 8, 8), (1, 1, 0, 0), (4, 4, 6, 6), (8, 8, 5, 5), (2, 2, 13, 14), (11, 11, 10, 10),
        (6, 6, 15, 15), (1, 1, 6, 6), (8, 8, 1, 1), (8, 8, 10, 10), (6, 6, 12, 12), (11, 11, 10, 10),
        (15, 15, 4, 4), (3, 3, 14, 14), (11, 11, 1, 1), (7, 7, 13, 13), (11, 11, 15, 15), (8, 8, 5, 5),
        (10, 10, 3, 3), (2, 2, 10, 10), (7, 7, 2, 2), (15, 15, 15, 15), (13, 13, 1, 1), (15, 15, 4, 4),
        (3, 3, 11, 11), (4, 4, 6, 6), (8, 8, 12, 12), (3, 3, 7, 7), (5, 5, 15, 15), (6, 6, 10, 10),
        (12, 12, 8, 8), (7, 7, 2, 2), (12, 12, 0, 0), (13, 13, 4, 4), (10, 10, 9, 9), (10, 10, 9, 9),
        (15, 15, 9, 9), (15, 15, 15, 15), (1, 1, 2, 2), (0, 0, 7, 7), (7, 7, 11, 11), (2, 2, 13, 13),
        (2, 2, 10, 10), (3, 3, 1, 1), (7, 7, 10, 10), (7, 7, 10, 10), (6, 6, 6, 6), (9, 9, 12, 12),
        (8, 8, 7, 7), (9, 9, 13, 13), (4, 4, 15, 15), (11, 11, 2, 2), (8, 8, 8, 8), (13, 13, 7, 7),
        (8, 8, 15, 15), (6, 6, 15, 15), (8, 8, 11, 11), (3, 3, 15, 15), (0, 0, 3, 3), (7, 7, 15, 15),
        (1, 1, 5, 5), (12, 12, 12, 12), (2, 2, 11, 11), (5, 5, 1, 1), (13, 13, 13, 13), (11, 11, 3, 3),
        (15, 15, 4, 4), (8, 8, 12, 12), (0, 0, 6, 6), (3, 3, 3, 3), (12, 12, 11, 11), (2, 2, 4, 4),
        (7, 7, 2, 2), (14, 14, 15, 15), (3, 3, 3, 3), (15, 15, 11, 11), (6, 6, 3, 3), (3, 3, 6, 6),
        (5, 5, 4, 4), (12, 12, 12, 12), (15, 15, 10, 10), (14, 14, 13, 13), (3, 3, 3, 3), (2, 2, 2, 2),
        (15, 15, 3, 3), (13, 13, 10, 10), (2, 2, 4, 4), (0, 0, 12, 12), (9, 9, 9, 9), (9, 9, 8, 8),
        (1, 1, 0, 0), (9, 9, 2, 2), (5, 5, 15, 15), (7, 7, 7, 7), (11, 11, 10, 10), (1, 1, 7, 7),
        (10, 10, 12, 12), (14, 14, 15, 15), (6, 6, 6, 6), (1, 1, 11, 12), (1, 1, 4, 4), (2, 2, 6, 6),
        (9, 9, 6, 6), (15, 15, 3, 3), (12, 12, 11, 11), (9, 9, 8, 8), (12, 12, 5, 5), (0, 0, 6, 6),
        (14, 14, 5, 5), (11, 11, 1, 1), (7, 7, 14, 14), (5, 5, 13, 13), (2, 2, 13, 13), (1, 1, 5, 5),
        (6, 6, 13, 13), (12, 12, 9, 9), (1, 1, 11, 11), (11, 11, 9, 9), (9, 9, 5, 5), (2, 2, 9, 9),
        (15, 15, 12, 12), (5, 5, 4, 4), (9, 9, 4, 4), (6, 6, 0, 0), (2, 2, 6, 6), (10, 10, 12, 12),
        (11, 11, 0, 0), (3, 3, 6, 7), (7, 7, 5, 5), (4, 4, 3, 3), (10, 10, 0, 0), (5, 5, 8, 8),
        (13, 13, 3, 3), (5, 5, 0, 0), (4, 4, 1, 1), (13, 13, 8, 8), (14, 14, 4, 4), (14, 14, 10, 10),
        (0, 0, 14, 14), (14, 14, 2, 2), (15, 15, 8, 8), (9, 9, 13, 13), (1, 1, 12, 12), (0, 0, 8, 8),
        (1, 1, 1, 1), (2, 2, 15, 15), (7, 7, 3, 3), (12, 12, 1, 1), (11, 11, 1, 1), (10, 10, 12, 12),
        (3, 3, 6, 6), (5, 5, 0, 0), (12, 12, 2, 2), (3, 3, 15, 15), (5, 5, 10, 10), (3, 3, 10, 10),
        (0, 0, 5, 5), (13, 13, 10, 10), (3, 3, 5, 5), (5, 5, 12, 12), (5, 5, 15, 15), (14, 14, 10, 10),
        (11, 11, 1, 1), (5, 5, 0, 0), (7, 7, 0, 0), (14, 14, 15, 15), (1, 1, 5, 5), (6, 6, 14, 14),
        (0, 15, 0, 15), (0, 15, 0, 15), (0, 15, 0, 15), (10, 10, 5, 5),
    ],
    # 629 cycles for the starving first, 64 boxes, climbed from random 465
    "starving first, 64 boxes": [
        (10, 10, 10, 10), (6, 6, 2, 2), (0, 0, 0, 0), (10, 10, 0, 0), (7, 7, 15, 15), (14, 14, 14, 14),
        (8, 8, 0, 0), (13, 13, 15, 15), (9, 9, 12, 12), (2, 2, 0, 0), (1, 1, 10, 10), (6, 6, 0, 0),
        (8, 8, 12, 12), (10, 10, 6, 6), (3, 3, 0, 0), (3, 3, 12, 12), (15, 15, 14, 14), (6, 6, 8, 8),
        (2, 2, 11, 11), (14, 14, 6, 6), (12, 12, 14, 14), (15, 15, 12, 12), (6, 6, 11, 11), (10, 10, 10, 10),
        (13, 13, 15, 15), (14, 14, 7, 7), (15, 15, 1, 1), (3, 3, 15, 15), (0, 0, 15, 15), (0, 0, 11, 11),
        (15, 15, 9, 9), (2, 2, 2, 2), (3, 3, 11, 11), (10, 10, 3, 3), (11, 11, 13, 13), (2, 2, 10, 10),
        (7, 7, 7, 7), (14, 14, 12, 12), (5, 5, 12, 12), (12, 12, 7, 7), (6, 6, 2, 2), (9, 9, 7, 7),
        (1, 1, 15, 15), (5, 5, 13, 13), (4, 4, 12, 12), (11, 11, 8, 8), (1, 1, 15, 15), (13, 13, 1, 1),
        (15, 15, 10, 10), (14, 14, 10, 10), (3, 3, 3, 3), (1, 1, 8, 8), (7, 7, 0, 0), (6, 6, 3, 3),
        (8, 8, 13, 13), (14, 14, 0, 0), (7, 7, 1, 1), (13, 13, 3, 3), (6, 6, 10, 10), (6, 6, 0, 0),
        (11, 11, 13, 13), (10, 10, 12, 12), (15, 15, 6, 6), (11, 11, 11, 11), (8, 8, 11, 11), (7, 7, 6, 6),
        (14, 14, 1, 1), (6, 6, 14, 14), (7, 7, 8, 8), (15, 15, 15, 15), (13, 13, 1, 1), (8, 8, 15, 15),
        (12, 12, 2, 2), (13, 13, 12, 12), (1, 1, 13, 13), (13, 13, 0, 0), (9, 9, 1, 1), (1, 1, 1, 1),
        (5, 5, 1, 1), (9, 9, 0, 0), (1, 1, 3, 3), (9, 9, 0, 0), (2, 2, 11, 11), (9, 9, 11, 11),
        (9, 9, 2, 2), (1, 1, 10, 10), (10, 10, 4, 4), (7, 7, 8, 8), (11, 11, 6, 6), (9, 9, 11, 11),
        (7, 7, 8, 8), (12, 12, 10, 10), (12, 12, 10, 10), (1, 1, 0, 1), (4, 4, 11, 11), (8, 8, 10, 10),
        (3, 3, 5, 5), (10, 10, 0, 1), (6, 6, 8, 8), (4, 4, 7, 7), (7, 7, 3, 3), (2, 2, 0, 0),
        (14, 14, 1, 1), (3, 3, 12, 12), (15, 15, 15, 15), (7, 7, 15, 15), (1, 1, 9, 9), (0, 0, 9, 9),
        (9, 9, 15, 15), (5, 5, 5, 5), (4, 4, 7, 7), (3, 3, 8, 8), (15, 15, 10, 10), (5, 5, 7, 7),
        (9, 9, 1, 1), (11, 11, 6, 6), (6, 6, 5, 5), (2, 2, 1, 1), (7, 7, 11, 11), (6, 6, 10, 10),
        (1, 1, 13, 13), (5, 5, 11, 11), (11, 11, 11, 11), (4, 4, 9, 9), (15, 15, 13, 13), (13, 13, 15, 15),
        (14, 14, 8, 8), (11, 11, 11, 11), (9, 9, 3, 3), (7, 7, 6, 6), (14, 14, 7, 7), (10, 10, 12, 12),
        (7, 7, 14, 14), (3, 3, 1, 1), (3, 3, 10, 11), (0, 0, 3, 3), (1, 1, 5, 5), (2, 2, 15, 15),
        (14, 14, 12, 12), (12, 12, 9, 9), (12, 12, 3, 3), (5, 5, 13, 13), (2, 2, 11, 11), (8, 8, 9, 9),
        (4, 4, 7, 7), (5, 5, 5, 5), (8, 8, 11, 11), (14, 14, 11, 11), (5, 5, 12, 12), (13, 13, 14, 14),
        (13, 13, 0, 0), (10, 10, 9, 9), (5, 5, 3, 3), (4, 4, 10, 10), (12, 12, 5, 5), (4, 4, 2, 2),
        (11, 11, 15, 15), (11, 11, 1, 1), (5, 5, 8, 8), (2, 2, 7, 7), (9, 9, 7, 7), (4, 4, 15, 15),
        (8, 8, 5, 5), (1, 1, 12, 12), (15, 15, 10, 10), (0, 0, 12, 12), (11, 11, 1, 1), (7, 7, 2, 2),
        (11, 11, 7, 7), (3, 3, 4, 4), (0, 0, 6, 6), (6, 6, 3, 3), (14, 14, 11, 11), (10, 10, 13, 13),
        (11, 11, 5, 5), (3, 3, 7, 7), (8, 8, 8, 8), (6, 6, 6, 6), (13, 13, 12, 12), (7, 7, 0, 0),
        (1, 1, 0, 0), (0, 0, 15, 15), (15, 15, 8, 8), (12, 12, 9, 9), (5, 5, 1, 1), (13, 13, 12, 12),
        (0, 0, 7, 7), (4, 4, 4, 4), (6, 6, 7, 7), (4, 4, 0, 0), (11, 11, 2, 2), (11, 11, 4, 4),
        (0, 0, 15, 15), (3, 3, 11, 11), (9, 9, 12, 12), (13, 13, 13, 13), (0, 0, 10, 10), (0, 0, 12, 12),
        (12, 12, 11, 11), (15, 15, 8, 8), (14, 14, 3, 3), (4, 4, 13, 13), (8, 8, 0, 0), (7, 7, 2, 2),
        (9, 9, 10, 10), (9, 9, 7, 7), (0, 0, 7, 7), (13, 13, 4, 4), (6, 6, 12, 12), (12, 12, 2, 2),
        (2, 2, 9, 9), (4, 4, 13, 13), (12, 12, 1, 1), (13, 13, 5, 5), (0, 0, 11, 11), (10, 10, 10, 10),
        (9, 9, 13, 13), (8, 8, 9, 9), (4, 4, 15, 15), (1, 1, 6, 6), (0, 0, 9, 9), (12, 12, 7, 7),
        (2, 2, 0, 0), (5, 5, 6, 6), (5, 5, 13, 13), (5, 5, 5, 5), (8, 8, 13, 13), (8, 8, 6, 6),
        (2, 2, 14, 14), (14, 14, 14, 14), (2, 2, 15, 15), (2, 2, 15, 15), (3, 3, 13, 13), (12, 12, 14, 14),
        (10, 10, 15, 15), (8, 8, 1, 1), (10, 10, 2, 2), (1, 1, 0, 0), (0, 0, 14, 14), (3, 3, 9, 9),
        (11, 11, 13, 13), (10, 10, 13, 13), (15, 15, 0, 0), (8, 8, 11, 11), (3, 3, 9, 9), (4, 4, 1, 1),
        (5, 5, 12, 12), (15, 15, 4, 4), (4, 4, 14, 14), (12, 12, 5, 5), (12, 12, 13, 13), (10, 10, 0, 0),
        (0, 15, 0, 15), (0, 15, 0, 15), (0, 15, 0, 15), (2, 2, 14, 14),
    ],
    # 616 cycles for the early reads, starving first, 64 boxes, climbed from random 80
    "early reads, starving first, 64 boxes": [
        (8, 8, 0, 8), (10, 10, 14, 14), (12, 12, 0, 15), (14, 14, 2, 2), (0, 0, 15, 15), (2, 2, 5, 5),
        (4, 4, 15, 15), (6, 6, 3, 3), (14, 14, 3, 3), (0, 0, 13, 13), (8, 8, 11, 11), (12, 12, 15, 15),
        (10, 10, 10, 10), (14, 14, 5, 5), (6, 6, 3, 3), (4, 4, 0, 0), (6, 6, 3, 3), (8, 8, 10, 10),
        (10, 10, 7, 7), (12, 12, 15, 15), (2, 2, 6, 6), (0, 0, 2, 2), (4, 4, 5, 5), (2, 2, 15, 15),
        (0, 0, 13, 13), (0, 0, 6, 6), (14, 14, 2, 2), (14, 14, 12, 12), (12, 12, 6, 6), (4, 4, 0, 14),
        (2, 2, 11, 11), (0, 0, 1, 1), (14, 14, 15, 15), (12, 12, 14, 14), (10, 10, 11, 11), (8, 8, 3, 3),
        (6, 6, 6, 6), (8, 8, 7, 7), (6, 6, 8, 8), (4, 4, 13, 13), (0, 0, 1, 1), (14, 14, 4, 4),
        (12, 12, 4, 4), (10, 10, 4, 4), (12, 12, 0, 7), (8, 8, 2, 2), (10, 10, 5, 5), (14, 14, 15, 15),
        (4, 4, 8, 8), (6, 6, 2, 2), (8, 8, 10, 10), (6, 6, 0, 0), (4, 4, 12, 12), (2, 2, 0, 0),
        (6, 6, 12, 12), (12, 12, 12, 12), (14, 14, 6, 6), (12, 12, 7, 7), (6, 6, 13, 13), (8, 8, 11, 11),
        (6, 6, 11, 11), (8, 8, 11, 11), (14, 14, 7, 7), (12, 12, 4, 4), (10, 10, 10, 10), (8, 8, 10, 10),
        (6, 6, 13, 13), (8, 8, 5, 5), (7, 7, 12, 15), (4, 4, 0, 0), (6, 6, 7, 7), (8, 8, 6, 6),
        (10, 10, 6, 6), (12, 12, 7, 7), (11, 11, 9, 13), (2, 2, 6, 6), (12, 12, 10, 10), (14, 14, 15, 15),
        (2, 2, 13, 13), (4, 4, 0, 0), (8, 8, 6, 6), (0, 0, 7, 7), (4, 4, 3, 3), (6, 6, 10, 10),
        (3, 3, 7, 10), (14, 14, 5, 5), (5, 5, 0, 0), (2, 2, 1, 1), (3, 3, 2, 5), (4, 4, 14, 14),
        (3, 3, 3, 6), (14, 14, 8, 8), (2, 2, 6, 6), (6, 6, 7, 7), (2, 2, 13, 13), (2, 2, 9, 9),
        (0, 0, 3, 3), (0, 0, 0, 1), (14, 14, 6, 6), (4, 4, 1, 1), (6, 6, 3, 3), (8, 8, 0, 0),
        (6, 6, 10, 10), (13, 13, 0, 0), (2, 2, 2, 2), (2, 2, 1, 1), (6, 6, 6, 6), (8, 8, 15, 15),
        (14, 14, 2, 2), (4, 4, 5, 5), (8, 8, 9, 9), (6, 6, 13, 13), (4, 4, 14, 14), (2, 2, 3, 3),
        (0, 0, 15, 15), (14, 14, 1, 1), (0, 0, 1, 1), (10, 10, 13, 13), (4, 4, 7, 7), (6, 6, 6, 6),
        (14, 14, 11, 11), (10, 10, 11, 11), (4, 4, 11, 11), (2, 2, 6, 6), (0, 0, 7, 7), (10, 10, 15, 15),
        (12, 12, 13, 13), (2, 2, 3, 3), (0, 0, 7, 7), (14, 14, 14, 14), (12, 12, 3, 3), (10, 10, 4, 4),
        (2, 2, 6, 6), (0, 0, 7, 7), (10, 10, 14, 14), (12, 12, 5, 5), (10, 10, 9, 9), (13, 13, 2, 6),
        (10, 10, 8, 8), (13, 13, 1, 4), (2, 2, 11, 11), (3, 3, 0, 4), (6, 6, 0, 0), (10, 10, 15, 15),
        (15, 15, 8, 11), (10, 10, 7, 7), (11, 11, 3, 6), (10, 10, 8, 8), (2, 2, 15, 15), (6, 6, 13, 13),
        (1, 1, 3, 7), (14, 14, 9, 9), (2, 2, 12, 12), (5, 5, 11, 15), (0, 0, 0, 15), (2, 2, 10, 10),
        (6, 6, 9, 9), (8, 8, 15, 15), (1, 1, 11, 15), (6, 6, 9, 9), (7, 7, 0, 0), (10, 10, 6, 6),
        (9, 9, 10, 14), (14, 14, 6, 6), (12, 12, 10, 10), (14, 14, 5, 5), (1, 1, 10, 13), (10, 10, 0, 0),
        (7, 7, 7, 10), (6, 6, 10, 10), (13, 13, 2, 6), (2, 2, 6, 6), (13, 13, 0, 0), (14, 14, 11, 11),
        (9, 9, 9, 13), (10, 10, 10, 10), (5, 5, 4, 7), (6, 6, 12, 12), (11, 11, 0, 0), (2, 2, 3, 3),
        (5, 5, 0, 0), (14, 14, 13, 13), (1, 1, 0, 7), (10, 10, 4, 4), (1, 1, 8, 11), (2, 2, 8, 8),
        (4, 4, 15, 15), (5, 5, 9, 12), (2, 2, 0, 0), (9, 9, 0, 7), (9, 9, 4, 7), (14, 14, 5, 5),
        (10, 10, 9, 9), (12, 12, 5, 5), (9, 9, 11, 14), (6, 6, 1, 1), (1, 1, 0, 7), (10, 10, 15, 15),
        (13, 13, 0, 6), (14, 14, 11, 11), (15, 15, 5, 8), (2, 2, 11, 11), (11, 11, 3, 6), (10, 10, 14, 14),
        (9, 9, 5, 8), (10, 10, 10, 10), (15, 15, 3, 7), (14, 14, 5, 5), (15, 15, 0, 6), (7, 7, 4, 8),
        (6, 6, 15, 15), (6, 6, 5, 5), (15, 15, 3, 7), (10, 10, 13, 13), (3, 3, 6, 9), (14, 14, 12, 12),
        (13, 13, 7, 10), (2, 2, 9, 9), (6, 6, 5, 5), (7, 7, 10, 14), (10, 10, 1, 1), (5, 5, 0, 0),
        (15, 15, 0, 3), (10, 10, 0, 0), (11, 11, 2, 6), (6, 6, 9, 9), (0, 15, 0, 15), (14, 14, 14, 14),
        (3, 3, 9, 12), (10, 10, 5, 5), (0, 15, 0, 15), (1, 1, 3, 7), (2, 2, 7, 7), (3, 3, 7, 11),
        (2, 2, 7, 7), (14, 14, 8, 8), (7, 7, 2, 6), (10, 10, 4, 4), (5, 5, 1, 5), (6, 6, 1, 1),
        (1, 1, 0, 6), (2, 2, 5, 5), (11, 11, 6, 10), (14, 14, 12, 12), (0, 0, 13, 13), (2, 2, 10, 10),
        (9, 9, 0, 3), (15, 15, 7, 11), (14, 14, 14, 14), (11, 11, 8, 11), (2, 2, 2, 2), (14, 14, 9, 9),
        (3, 3, 2, 6), (10, 10, 0, 0), (7, 7, 0, 6), (6, 6, 1, 1),
    ],
    # 563 cycles for the own copy in every bank, 20 boxes, climbed from all-bank
    "own copy in every bank, 20 boxes": [
        (11, 14, 13, 13), (10, 13, 5, 5), (5, 8, 9, 9), (5, 8, 7, 7), (11, 14, 10, 10), (12, 15, 4, 4),
        (2, 5, 8, 8), (1, 4, 5, 5), (11, 14, 4, 4), (7, 10, 15, 15), (0, 3, 0, 0), (5, 8, 0, 0),
        (2, 5, 14, 14), (11, 14, 8, 8), (2, 5, 0, 0), (3, 6, 7, 7), (1, 4, 5, 5), (11, 14, 11, 11),
        (2, 5, 3, 3), (7, 10, 5, 5), (12, 15, 7, 7), (12, 15, 0, 0), (0, 3, 11, 11), (10, 13, 13, 13),
        (3, 6, 11, 11), (4, 7, 13, 13), (2, 5, 12, 12), (11, 14, 4, 4), (5, 8, 13, 13), (7, 10, 2, 2),
        (9, 12, 1, 1), (2, 5, 6, 6), (7, 10, 10, 10), (3, 6, 2, 2), (1, 4, 1, 1), (3, 6, 3, 3),
        (6, 9, 12, 12), (10, 13, 15, 15), (12, 15, 12, 12), (10, 13, 6, 6), (11, 14, 7, 7), (11, 14, 14, 14),
        (11, 14, 7, 7), (3, 6, 8, 8), (1, 4, 7, 7), (9, 12, 13, 13), (2, 5, 14, 14), (6, 9, 9, 9),
        (9, 12, 0, 0), (11, 14, 10, 10), (5, 8, 9, 9), (8, 11, 2, 2), (9, 12, 2, 2), (3, 6, 12, 12),
        (7, 10, 5, 5), (9, 12, 9, 9), (8, 11, 13, 13), (5, 8, 9, 9), (2, 5, 3, 3), (6, 9, 9, 9),
        (5, 8, 5, 5), (8, 11, 6, 6), (3, 6, 13, 13), (5, 8, 15, 15), (4, 7, 12, 12), (1, 4, 15, 15),
        (12, 15, 2, 2), (1, 4, 8, 8), (8, 11, 12, 12), (0, 3, 15, 15), (5, 8, 7, 7), (5, 8, 3, 3),
        (9, 12, 10, 10), (5, 8, 3, 3), (11, 14, 13, 13), (5, 8, 10, 10), (1, 4, 4, 4), (5, 8, 8, 8),
        (7, 10, 11, 11), (7, 10, 0, 0), (9, 12, 1, 1), (8, 11, 2, 2), (1, 4, 7, 7), (0, 3, 11, 11),
        (11, 14, 1, 1), (2, 5, 2, 2), (9, 12, 12, 12), (6, 9, 5, 5), (9, 12, 14, 14), (11, 14, 13, 13),
        (12, 15, 3, 3), (9, 12, 14, 14), (5, 8, 0, 0), (0, 3, 1, 1), (9, 12, 8, 8), (11, 14, 5, 5),
        (11, 14, 8, 8), (6, 9, 5, 5), (12, 15, 10, 10), (11, 14, 11, 11), (5, 8, 0, 0), (10, 13, 11, 11),
        (10, 13, 8, 8), (4, 7, 3, 3), (10, 13, 3, 3), (8, 11, 4, 4), (8, 11, 12, 12), (7, 10, 3, 3),
        (2, 5, 5, 5), (10, 13, 0, 0), (2, 5, 15, 15), (6, 9, 4, 4), (6, 9, 8, 8), (9, 12, 7, 7),
        (9, 12, 14, 14), (2, 5, 6, 6), (2, 5, 6, 6), (5, 8, 8, 8), (6, 9, 12, 12), (9, 12, 13, 13),
        (2, 5, 10, 10), (0, 3, 2, 2), (6, 9, 3, 3), (2, 5, 6, 6), (11, 14, 7, 7), (12, 15, 13, 13),
        (6, 9, 10, 10), (2, 5, 9, 9), (9, 12, 15, 15), (7, 10, 4, 4), (12, 15, 9, 9), (12, 15, 0, 0),
        (1, 4, 15, 15), (7, 10, 6, 6), (2, 5, 6, 6), (5, 8, 15, 15), (12, 15, 10, 10), (11, 14, 14, 14),
        (4, 7, 0, 0), (10, 13, 9, 9), (5, 8, 5, 5), (2, 5, 5, 5), (4, 7, 11, 11), (2, 5, 8, 8),
        (10, 13, 7, 7), (8, 11, 10, 10), (9, 12, 14, 14), (5, 8, 13, 13), (3, 6, 1, 1), (10, 13, 4, 4),
        (10, 13, 0, 0), (3, 6, 1, 1), (1, 4, 0, 0), (1, 4, 14, 14), (12, 15, 2, 2), (1, 4, 2, 2),
        (7, 10, 5, 5), (10, 13, 8, 8), (5, 8, 1, 1), (3, 6, 9, 9), (6, 9, 15, 15), (6, 9, 0, 0),
        (3, 6, 9, 9), (2, 5, 13, 13), (12, 15, 4, 4), (10, 13, 6, 6), (8, 11, 11, 11), (0, 3, 2, 2),
        (12, 15, 0, 0), (10, 13, 3, 3), (6, 9, 6, 6), (5, 8, 4, 4), (0, 3, 8, 8), (6, 9, 8, 8),
        (12, 15, 3, 3), (2, 5, 8, 8), (2, 5, 7, 7), (11, 14, 12, 12), (6, 9, 3, 3), (6, 9, 6, 6),
        (9, 12, 5, 5), (1, 4, 8, 8), (8, 11, 0, 0), (0, 3, 13, 13), (0, 3, 6, 6), (3, 6, 5, 5),
        (5, 8, 3, 3), (4, 7, 7, 7), (11, 14, 12, 12), (1, 4, 8, 8), (9, 12, 3, 3), (12, 15, 8, 8),
        (10, 13, 3, 3), (7, 10, 3, 3), (1, 4, 8, 8), (11, 14, 11, 11), (9, 12, 0, 0), (4, 7, 7, 7),
        (6, 9, 12, 12), (9, 12, 2, 2), (5, 8, 15, 15), (0, 3, 12, 12), (6, 9, 0, 0), (3, 6, 11, 11),
        (6, 9, 1, 1), (10, 13, 13, 13), (9, 12, 13, 13), (9, 12, 7, 7), (5, 8, 8, 8), (10, 13, 7, 7),
        (7, 10, 12, 12), (9, 12, 3, 3), (2, 5, 0, 0), (0, 3, 12, 12), (10, 13, 15, 15), (7, 10, 9, 9),
        (3, 6, 11, 11), (8, 11, 8, 8), (11, 14, 1, 1), (5, 8, 10, 10), (7, 10, 12, 12), (2, 5, 6, 6),
        (0, 3, 0, 0), (10, 13, 14, 14), (12, 15, 8, 8), (9, 12, 5, 5), (3, 6, 1, 1), (1, 4, 6, 6),
        (2, 5, 14, 14), (1, 4, 14, 14), (6, 9, 5, 5), (9, 12, 2, 2), (10, 13, 7, 7), (11, 14, 12, 12),
        (5, 8, 8, 8), (7, 10, 8, 8), (10, 13, 7, 7), (1, 4, 5, 5), (8, 11, 9, 9), (11, 14, 11, 11),
        (0, 3, 7, 7), (2, 5, 5, 5), (11, 14, 6, 6), (0, 3, 0, 0), (5, 8, 3, 3), (9, 12, 12, 12),
        (7, 10, 3, 3), (3, 6, 3, 3), (2, 5, 5, 5), (9, 12, 3, 3), (1, 4, 1, 1), (11, 14, 14, 14),
        (9, 12, 1, 1), (1, 4, 1, 1), (6, 9, 5, 5), (6, 9, 12, 12),
    ],
}


def late_bank(rng, bank=3, early=32, words=12, shuffle=True):
    # a few one-pair boxes of the bank early, the rest of its pairs in the last words of the store, and the
    # other banks' columns in between; under lowest word first the bank waits while the others take every read
    late = columns_for(bank, BANK_PAIRS - early, 4 * words, rng)
    singles = [column(bank, 1, rng, i) for i in range(early)]
    others = [b for b in range(BANKS) if b != bank]
    count = SURVIVORS - len(late) - early
    per = count // 3
    sizes = [per + (i < count - 3 * per) for i in range(3)]
    rest = []
    for b, n in zip(others, sizes):
        rest += columns_for(b, BANK_PAIRS, n, rng, even=not shuffle)
    if shuffle:
        rng.shuffle(rest)
    step = max(1, len(rest) // max(1, early))
    body = []
    for i, box in enumerate(rest):
        if i % step == 0 and singles:
            body.append(singles.pop(0))
        body.append(box)
    body += singles
    return check(body + late)


def full_screen_first(rng, arrangement="shuffled", count=3):
    # full-screen boxes first, then one-pair columns; "blocks" puts each bank's columns in words of their own
    big = [(0, 15, 0, 15)] * count
    left = BANK_PAIRS - 64 * count
    slots = SURVIVORS - count
    per = [slots // BANKS + (b < slots % BANKS) for b in range(BANKS)]
    columns = [columns_for(b, left, per[b], rng) for b in range(BANKS)]
    if arrangement == "shuffled":
        singles = [box for group in columns for box in group]
        rng.shuffle(singles)
    elif arrangement == "blocks":
        singles = []
        while any(columns):
            for group in columns:
                singles += group[:4]
                del group[:4]
    else:
        singles = [box for group in columns for box in group]
    return check(big + singles)


def late_bank_wide(rng, bank=3, wide=13, blocks=True, words=12):
    # the other three banks in wide boxes first and one-pair columns after, the bank's own one-pair boxes
    # among them and the rest of its pairs in the last words
    others = [b for b in range(BANKS) if b != bank]
    span = [(x0, x0 + 2) for x0 in range(14) if sorted(x % 4 for x in range(x0, x0 + 3)) == others]
    left = BANK_PAIRS - 16 * wide
    columns = [columns_for(b, left, left, rng) for b in others]
    if blocks:
        singles = []
        while any(columns):
            for group in columns:
                singles += group[:4]
                del group[:4]
    else:
        singles = [box for group in columns for box in group]
        rng.shuffle(singles)
    early = SURVIVORS - 4 * words - wide - len(singles)
    late = columns_for(bank, BANK_PAIRS - early, 4 * words, rng)
    own = [column(bank, 1, rng, i) for i in range(early)]
    body = [(*rng.choice(span), 0, 15) for _ in range(wide)]
    step = max(1, len(singles) // max(1, early))
    for i, box in enumerate(singles):
        if i % step == 0 and own:
            body.append(own.pop(0))
        body.append(box)
    return check(body + own + late)


def split_pointers(rng, offsets=(0, 13, 26, 39), tall=13):
    # one box of every bank in each four-box word, each bank's tall columns in a block of its own, so that
    # the banks pass the same words at different times and each needs its own read for a one-pair box
    lists = []
    for b in range(BANKS):
        singles = [column(b, 1, rng, i) for i in range(64 - tall)]
        block = columns_for(b, BANK_PAIRS - len(singles), tall, rng)
        at = min(offsets[b], len(singles))
        lists.append(singles[:at] + block + singles[at:])
    return check([lists[b][w] for w in range(64) for b in range(BANKS)])


def split_family(rng):
    # random members of the families that keep the banks' pointers on different words
    kind = rng.randrange(4)
    if kind == 0:
        return split_pointers(rng, [rng.randrange(52) for _ in range(BANKS)], rng.randrange(13, 17))
    if kind == 1:
        return thin_thick(rng, rng.randrange(20, 64), rng.random() < 0.5, rng.choice((8, 20, 40, 60)))
    if kind == 2:
        late, early = rng.sample(range(BANKS), 2)
        return desync(rng, late, early)
    return full_screen_first(rng, rng.choice(("shuffled", "blocks", "bank")), rng.randrange(1, 4))


WORST_A = {
    # 584 cycles in sequence, 561 alone, for four-box words, starving first, 32 boxes; climbed from sweep and rescue
    # (64 boxes)
    "four-box words, starving first, 32 boxes": [
        (13, 13, 14, 14), (14, 14, 4, 4), (3, 3, 15, 15), (3, 3, 12, 12), (13, 13, 5, 5), (0, 0, 8, 8),
        (3, 3, 5, 5), (0, 0, 13, 13), (6, 6, 12, 12), (8, 8, 4, 4), (0, 0, 12, 12), (15, 15, 15, 15),
        (3, 3, 6, 6), (5, 5, 6, 6), (15, 15, 3, 3), (11, 11, 0, 0), (9, 9, 3, 3), (12, 12, 14, 14),
        (8, 8, 15, 15), (11, 11, 8, 8), (0, 0, 7, 7), (10, 10, 9, 9), (4, 4, 14, 14), (3, 3, 3, 3),
        (7, 7, 1, 1), (8, 8, 5, 5), (11, 11, 10, 10), (15, 15, 8, 8), (7, 7, 15, 15), (6, 6, 14, 14),
        (7, 7, 7, 7), (4, 4, 6, 6), (14, 14, 10, 10), (12, 12, 2, 2), (9, 9, 13, 13), (11, 11, 1, 1),
        (13, 13, 4, 4), (13, 13, 3, 3), (6, 6, 10, 10), (11, 11, 10, 10), (4, 4, 4, 4), (2, 2, 5, 5),
        (12, 12, 11, 11), (13, 13, 7, 7), (7, 7, 13, 13), (6, 6, 15, 15), (6, 6, 5, 5), (12, 12, 12, 12),
        (12, 12, 2, 2), (5, 5, 12, 12), (10, 10, 3, 3), (12, 12, 12, 12), (8, 8, 2, 2), (14, 14, 0, 0),
        (11, 11, 15, 15), (0, 0, 12, 12), (4, 4, 3, 3), (4, 4, 8, 8), (0, 0, 12, 12), (10, 10, 7, 7),
        (14, 14, 5, 5), (15, 15, 8, 8), (1, 1, 5, 5), (9, 9, 8, 8), (3, 3, 3, 3), (5, 5, 10, 10),
        (4, 4, 15, 15), (8, 8, 11, 11), (15, 15, 3, 3), (6, 6, 15, 15), (10, 10, 13, 13), (3, 3, 7, 7),
        (7, 7, 5, 5), (14, 14, 5, 5), (4, 4, 6, 6), (1, 1, 6, 6), (9, 9, 12, 12), (2, 2, 13, 13),
        (4, 4, 12, 12), (12, 12, 0, 0), (1, 1, 0, 0), (12, 12, 11, 11), (15, 15, 4, 4), (5, 5, 3, 3),
        (0, 0, 14, 14), (8, 8, 15, 15), (11, 11, 1, 1), (7, 7, 2, 2), (8, 8, 13, 13), (10, 10, 3, 3),
        (7, 7, 10, 10), (4, 4, 3, 3), (7, 7, 5, 5), (8, 8, 5, 5), (7, 7, 15, 15), (2, 2, 11, 11),
        (10, 10, 9, 9), (0, 0, 7, 7), (2, 2, 10, 10), (3, 3, 6, 6), (7, 7, 2, 2), (5, 5, 4, 4),
        (12, 12, 0, 0), (15, 15, 9, 9), (14, 14, 10, 10), (14, 14, 2, 2), (12, 12, 15, 15), (8, 8, 1, 1),
        (6, 6, 13, 13), (2, 2, 11, 11), (9, 9, 4, 4), (8, 8, 7, 7), (5, 5, 13, 13), (1, 1, 12, 12),
        (1, 1, 14, 14), (0, 0, 12, 12), (6, 6, 0, 0), (13, 13, 6, 6), (11, 11, 12, 12), (12, 12, 12, 12),
        (4, 4, 3, 3), (10, 10, 9, 9), (3, 3, 14, 14), (9, 9, 12, 12), (4, 4, 14, 14), (2, 2, 14, 14),
        (2, 2, 13, 13), (3, 3, 1, 1), (4, 4, 14, 14), (14, 14, 7, 7), (10, 10, 0, 0), (0, 0, 10, 10),
        (6, 6, 10, 10), (9, 9, 8, 8), (5, 5, 4, 4), (8, 8, 12, 12), (11, 11, 6, 6), (15, 15, 10, 10),
        (1, 1, 5, 5), (9, 9, 13, 13), (15, 15, 4, 4), (0, 0, 0, 0), (7, 7, 0, 0), (4, 4, 1, 1),
        (13, 13, 13, 13), (11, 11, 3, 3), (1, 1, 0, 0), (12, 12, 8, 8), (15, 15, 4, 4), (5, 5, 1, 1),
        (8, 8, 5, 5), (4, 4, 15, 15), (6, 6, 4, 4), (8, 8, 12, 12), (11, 11, 3, 3), (2, 2, 4, 4),
        (10, 10, 9, 9), (0, 0, 6, 6), (13, 13, 10, 10), (4, 4, 12, 12), (11, 11, 10, 10), (13, 13, 15, 15),
        (14, 14, 15, 15), (10, 10, 9, 9), (3, 3, 6, 7), (15, 15, 9, 9), (3, 3, 11, 11), (15, 15, 7, 7),
        (2, 2, 9, 9), (2, 2, 15, 15), (0, 0, 5, 5), (14, 14, 13, 13), (11, 11, 2, 2), (8, 8, 8, 8),
        (3, 3, 10, 10), (2, 2, 13, 14), (2, 2, 6, 6), (12, 12, 9, 9), (15, 15, 11, 11), (1, 1, 7, 7),
        (9, 9, 4, 4), (11, 11, 1, 1), (0, 0, 12, 12), (7, 7, 10, 10), (6, 6, 6, 6), (2, 2, 2, 2),
        (5, 5, 8, 8), (4, 4, 2, 2), (1, 1, 4, 4), (10, 10, 9, 9), (9, 9, 0, 0), (12, 12, 5, 5),
        (3, 3, 3, 3), (15, 15, 12, 12), (11, 11, 9, 9), (9, 9, 12, 12), (10, 10, 12, 12), (10, 10, 12, 12),
        (11, 11, 1, 1), (7, 7, 2, 2), (2, 2, 4, 4), (2, 2, 10, 10), (15, 15, 15, 15), (3, 3, 15, 15),
        (10, 10, 12, 12), (1, 1, 0, 0), (7, 7, 14, 14), (5, 5, 0, 0), (7, 7, 3, 3), (2, 2, 6, 6),
        (9, 9, 5, 5), (13, 13, 1, 1), (5, 5, 15, 15), (7, 7, 11, 11), (13, 13, 9, 9), (6, 6, 2, 2),
        (13, 13, 15, 15), (10, 10, 5, 5), (1, 1, 7, 7), (12, 12, 1, 1), (9, 9, 6, 6), (14, 14, 15, 15),
        (9, 9, 2, 2), (5, 5, 0, 1), (6, 6, 6, 6), (14, 14, 2, 2), (1, 1, 0, 0), (0, 0, 3, 3),
        (5, 5, 0, 0), (9, 9, 9, 9), (1, 1, 5, 5), (0, 15, 0, 15), (0, 15, 0, 15), (6, 6, 14, 14),
        (9, 9, 13, 13), (6, 6, 15, 15), (14, 14, 3, 3), (1, 1, 1, 1), (8, 8, 10, 10), (3, 3, 15, 15),
        (5, 5, 13, 13), (6, 6, 3, 3), (1, 1, 11, 11), (0, 15, 0, 15), (14, 14, 10, 10), (12, 12, 13, 13),
        (14, 14, 15, 15), (5, 5, 0, 0), (5, 5, 15, 15), (13, 13, 3, 3), (8, 8, 11, 11), (0, 0, 6, 6),
        (1, 1, 2, 2), (13, 13, 10, 10), (13, 13, 8, 8), (10, 10, 2, 2),
    ],
}


WORST_B = {
    # 563 cycles in sequence, 542 alone, for the own copy in every bank, 20 boxes; climbed from all-bank, aimed search
    "own copy in every bank, 20 boxes, aimed search": [
        (11, 14, 13, 13), (7, 10, 5, 5), (2, 5, 12, 12), (11, 14, 4, 4), (5, 8, 13, 13), (7, 10, 2, 2),
        (9, 12, 1, 1), (2, 5, 6, 6), (7, 10, 10, 10), (3, 6, 2, 2), (7, 10, 4, 4), (1, 4, 6, 6),
        (12, 15, 4, 4), (5, 8, 13, 13), (9, 12, 14, 14), (8, 11, 10, 10), (10, 13, 7, 7), (2, 5, 8, 8),
        (4, 7, 11, 11), (2, 5, 5, 5), (5, 8, 5, 5), (10, 13, 9, 9), (3, 6, 1, 1), (8, 11, 6, 6),
        (12, 15, 4, 4), (9, 12, 2, 2), (9, 12, 13, 13), (1, 4, 7, 7), (5, 8, 15, 15), (3, 6, 13, 13),
        (11, 14, 14, 14), (11, 14, 7, 7), (10, 13, 6, 6), (12, 15, 12, 12), (1, 4, 8, 8), (1, 4, 7, 7),
        (0, 3, 11, 11), (11, 14, 1, 1), (12, 15, 13, 13), (9, 12, 12, 12), (6, 9, 5, 5), (9, 12, 14, 14),
        (11, 14, 13, 13), (8, 11, 8, 8), (3, 6, 11, 11), (5, 8, 0, 0), (0, 3, 1, 1), (6, 9, 15, 15),
        (6, 9, 0, 0), (3, 6, 3, 3), (3, 6, 3, 3), (10, 13, 15, 15), (11, 14, 11, 11), (2, 5, 6, 6),
        (0, 3, 0, 0), (10, 13, 14, 14), (12, 15, 8, 8), (9, 12, 15, 15), (3, 6, 9, 9), (2, 5, 13, 13),
        (2, 5, 14, 14), (1, 4, 14, 14), (6, 9, 5, 5), (9, 12, 2, 2), (10, 13, 7, 7), (7, 10, 11, 11),
        (7, 10, 0, 0), (7, 10, 9, 9), (8, 11, 11, 11), (0, 3, 2, 2), (12, 15, 0, 0), (10, 13, 3, 3),
        (6, 9, 6, 6), (5, 8, 4, 4), (9, 12, 2, 2), (6, 9, 12, 12), (12, 15, 3, 3), (12, 15, 0, 0),
        (1, 4, 15, 15), (7, 10, 6, 6), (2, 5, 6, 6), (5, 8, 15, 15), (10, 13, 5, 5), (10, 13, 8, 8),
        (4, 7, 3, 3), (11, 14, 10, 10), (5, 8, 8, 8), (2, 5, 14, 14), (1, 4, 5, 5), (11, 14, 4, 4),
        (10, 13, 15, 15), (12, 15, 7, 7), (12, 15, 0, 0), (9, 12, 14, 14), (2, 5, 6, 6), (6, 9, 9, 9),
        (2, 5, 3, 3), (5, 8, 9, 9), (1, 4, 4, 4), (6, 9, 9, 9), (12, 15, 3, 3), (9, 12, 14, 14),
        (9, 12, 1, 1), (8, 11, 2, 2), (7, 10, 3, 3), (10, 13, 3, 3), (12, 15, 8, 8), (9, 12, 3, 3),
        (1, 4, 8, 8), (11, 14, 12, 12), (1, 4, 0, 0), (5, 8, 5, 5), (3, 6, 11, 11), (4, 7, 13, 13),
        (0, 3, 12, 12), (2, 5, 0, 0), (11, 14, 7, 7), (3, 6, 8, 8), (4, 7, 12, 12), (10, 13, 13, 13),
        (5, 8, 7, 7), (8, 11, 12, 12), (6, 9, 8, 8), (9, 12, 7, 7), (12, 15, 2, 2), (1, 4, 15, 15),
        (2, 5, 6, 6), (5, 8, 8, 8), (6, 9, 12, 12), (9, 12, 13, 13), (2, 5, 10, 10), (0, 3, 2, 2),
        (6, 9, 3, 3), (10, 13, 0, 0), (11, 14, 10, 10), (9, 12, 0, 0), (1, 4, 14, 14), (6, 9, 10, 10),
        (11, 14, 5, 5), (11, 14, 8, 8), (6, 9, 5, 5), (12, 15, 10, 10), (11, 14, 11, 11), (5, 8, 0, 0),
        (10, 13, 11, 11), (12, 15, 10, 10), (2, 5, 3, 3), (1, 4, 1, 1), (11, 14, 11, 11), (1, 4, 5, 5),
        (5, 8, 0, 0), (0, 3, 0, 0), (11, 14, 8, 8), (6, 9, 8, 8), (0, 3, 8, 8), (2, 5, 0, 0),
        (7, 10, 15, 15), (10, 13, 6, 6), (12, 15, 9, 9), (3, 6, 1, 1), (9, 12, 5, 5), (2, 5, 9, 9),
        (9, 12, 8, 8), (12, 15, 2, 2), (1, 4, 2, 2), (7, 10, 5, 5), (10, 13, 8, 8), (3, 6, 9, 9),
        (11, 14, 14, 14), (4, 7, 0, 0), (5, 8, 9, 9), (5, 8, 3, 3), (5, 8, 7, 7), (0, 3, 15, 15),
        (8, 11, 12, 12), (1, 4, 8, 8), (0, 3, 11, 11), (9, 12, 10, 10), (5, 8, 3, 3), (11, 14, 13, 13),
        (5, 8, 10, 10), (8, 11, 13, 13), (9, 12, 9, 9), (7, 10, 5, 5), (3, 6, 12, 12), (2, 5, 8, 8),
        (8, 11, 2, 2), (5, 8, 9, 9), (2, 5, 2, 2), (2, 5, 15, 15), (6, 9, 4, 4), (9, 12, 12, 12),
        (5, 8, 3, 3), (0, 3, 0, 0), (11, 14, 6, 6), (2, 5, 5, 5), (0, 3, 7, 7), (11, 14, 11, 11),
        (8, 11, 9, 9), (5, 8, 1, 1), (1, 4, 5, 5), (10, 13, 7, 7), (7, 10, 8, 8), (8, 11, 0, 0),
        (0, 3, 13, 13), (0, 3, 6, 6), (3, 6, 5, 5), (5, 8, 3, 3), (4, 7, 7, 7), (9, 12, 3, 3),
        (10, 13, 0, 0), (2, 5, 5, 5), (7, 10, 3, 3), (10, 13, 3, 3), (8, 11, 4, 4), (1, 4, 1, 1),
        (6, 9, 12, 12), (2, 5, 5, 5), (9, 12, 3, 3), (7, 10, 3, 3), (11, 14, 14, 14), (9, 12, 1, 1),
        (0, 3, 12, 12), (6, 9, 5, 5), (6, 9, 12, 12), (7, 10, 12, 12), (5, 8, 10, 10), (11, 14, 1, 1),
        (11, 14, 12, 12), (6, 9, 0, 0), (3, 6, 11, 11), (6, 9, 1, 1), (1, 4, 8, 8), (9, 12, 5, 5),
        (6, 9, 6, 6), (6, 9, 3, 3), (11, 14, 12, 12), (3, 6, 1, 1), (2, 5, 8, 8), (2, 5, 7, 7),
        (10, 13, 4, 4), (2, 5, 6, 6), (11, 14, 7, 7), (9, 12, 0, 0), (4, 7, 7, 7), (2, 5, 14, 14),
        (3, 6, 7, 7), (5, 8, 15, 15), (7, 10, 12, 12), (10, 13, 7, 7), (5, 8, 8, 8), (9, 12, 7, 7),
        (9, 12, 13, 13), (10, 13, 13, 13), (5, 8, 8, 8), (1, 4, 1, 1),
    ],
}
