"""Bit-exact reference model of the BICM engine."""


def ceil_div(a, b):
    return -(-a // b)


def params(len16k, rate, cons):
    len16k = int(len16k)
    n = 16200 if len16k else 64800
    ngroup = n // 360
    k = n * (rate + 2) // 15
    eta = 2 * (cons + 1)
    nbeats = ceil_div(n, 64)

    if len16k:
        type_b = rate >= 4
        q = 3 * (13 - rate)
    else:
        type_b = rate == 4 or rate >= 6
        q = 12 * (13 - rate)

    qa = 1 if q >= 64 else 0
    qb = q - 64 * qa
    g1 = ngroup // eta
    rtail = ngroup - eta * g1

    return {
        "N": n,
        "ngroup": ngroup,
        "K": k,
        "ginfo": k // 360,
        "eta": eta,
        "ncells": n // eta,
        "nbeats": nbeats,
        "last_beat_bits": n - 64 * (nbeats - 1),
        "type_b": type_b,
        "q": q,
        "p0": ceil_div(k, 64),
        "qa": qa,
        "qb": qb,
        "wband": 16 * qa + ceil_div(qb, 4),
        "whalf": 8 * qa + ceil_div(qb, 8),
        "g1": g1,
        "rtail": rtail,
        "bil_b": type_b and rtail != 0,
        "mode": len16k * 72 + rate * 6 + cons,
        # The standard defines 1024 and 4096 points at 64,800 bits only.
        "legal": not (len16k and cons >= 4),
    }


def all_modes():
    for len16k in (0, 1):
        for rate in range(12):
            for cons in range(6):
                yield len16k, rate, cons
