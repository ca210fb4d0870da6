import random
import sys

import sfm_model as m

failures = []


def check(name, condition):
    if not condition:
        failures.append(name)
        print(f"FAIL {name}")


def committed_store(rng):
    store = m.KeyStore()
    for index in range(4):
        store.stage(index, rng.getrandbits(32))
    store.commit()
    return store


def random_syn(rng):
    return m.Record(source=rng.getrandbits(32), destination=rng.getrandbits(32),
                    source_port=rng.getrandbits(16), destination_port=rng.getrandbits(16),
                    sequence=rng.getrandbits(32), flags=m.FLAG_SYN, mss=rng.choice((0, 500, 1460, 9000)),
                    handle=rng.getrandbits(22))


def answer(syn, cookie):
    return m.Record(source=syn.source, destination=syn.destination, source_port=syn.source_port,
                    destination_port=syn.destination_port, sequence=(syn.sequence + 1) & m.MASK32,
                    acknowledgment=(cookie + 1) & m.MASK32, flags=m.FLAG_ACK, handle=syn.handle ^ 1)


def test_siphash():
    k0 = int.from_bytes(bytes(range(0, 8)), "little")
    k1 = int.from_bytes(bytes(range(8, 16)), "little")
    check("siphash vector", m.siphash24(k0, k1, bytes(range(15))) == 0xA129CA6149BE45E5)

    words = [int.from_bytes(bytes(range(4 * i, 4 * i + 4)), "little") for i in range(4)]
    check("key word order", m.key_halves(words) == (k0, k1))


def test_mss():
    table = (536, 1024, 1200, 1300, 1380, 1440, 1460, 8960)
    cases = ((0, 0), (535, 0), (536, 0), (1023, 0), (1024, 1), (1459, 5), (1460, 6), (8959, 6), (8960, 7),
             (65535, 7))
    check("mss table", m.MSS_TABLE == table)
    check("mss index", all(m.mss_index(mss) == index for mss, index in cases))


def test_cookie(rng):
    for _ in range(50):
        store = committed_store(rng)
        syn = random_syn(rng)
        slot = rng.getrandbits(5)
        cookie = m.syn_cookie(store.keys.current, syn, slot)
        ack = answer(syn, cookie)

        check("cookie slot field", cookie >> 27 == slot)
        check("cookie round trip", m.validate_ack(store.keys, ack, slot)
              == (True, m.MSS_TABLE[m.mss_index(syn.mss)]))
        check("cookie previous slot", m.validate_ack(store.keys, ack, (slot + 1) & 0x1F)[0])
        check("cookie stale slot", not m.validate_ack(store.keys, ack, (slot + 2) & 0x1F)[0])

        for index in range(4):
            store.stage(index, rng.getrandbits(32))
        store.commit()
        check("cookie previous key", m.validate_ack(store.keys, ack, slot)[0])
        for index in range(4):
            store.stage(index, rng.getrandbits(32))
        store.commit()
        check("cookie retired key", not m.validate_ack(store.keys, ack, slot)[0])


def test_forgery(rng):
    for _ in range(50):
        store = committed_store(rng)
        syn = random_syn(rng)
        slot = rng.getrandbits(5)
        cookie = m.syn_cookie(store.keys.current, syn, slot)
        forged = answer(syn, cookie ^ (1 << rng.randrange(27)))
        check("forged cookie rejected", not m.validate_ack(store.keys, forged, slot)[0])

    # reset key until the first commit
    store = m.KeyStore()
    syn = random_syn(rng)
    forged = answer(syn, m.syn_cookie(store.keys.current, syn, 0))
    check("reset key never validates", not m.validate_ack(store.keys, forged, 0)[0])
    store.commit()
    check("commit without staged key ignored", store.commit_ignored and not store.keys.current_valid)

    store = committed_store(rng)
    check("reset key retired by first commit", not m.validate_ack(store.keys, forged, 0)[0])

    # verdicts in cookie mode
    engine = m.Engine(keys=store.keys, on_threshold=1, off_threshold=1)
    engine.sketch.update(*m.destination_hash(syn), 5)
    verdict, decision = engine.process(syn)
    check("syn answered with cookie", decision.action == m.COOKIE)
    _, accepted = engine.process(answer(syn, decision.cookie))
    check("cookie ack accepted", accepted.action == m.ACCEPT and accepted.delta == -1)
    _, dropped = engine.process(answer(syn, decision.cookie ^ 0x10))
    check("forged ack dropped", dropped.action == m.DROP and dropped.delta == 0)


def test_saturation():
    sketch = m.Sketch()
    indices = (1, 2, 3, 4)
    sketch.update(0, indices, 9)
    check("saturation low", sketch.update(0, indices, -9)[0] == 0 and sketch.update(0, indices, -1)[0] == 0)

    for row, index in enumerate(indices):
        sketch.counters[0][row][index] = m.COUNTER_MAX - 3
    check("saturation high", sketch.update(0, indices, 9)[0] == m.COUNTER_MAX)

    # a merged +1 and -1 on a full counter adds 0 once, where two requests would leave 65534
    responses = m.apply_merged(sketch, 0, [m.Request(0, indices, 1, tag=0), m.Request(1, indices, -1, tag=2)])
    check("merged delta added once", responses == {(0, 0): (m.COUNTER_MAX, False), (1, 2): (m.COUNTER_MAX, False)})

    responses = m.apply_merged(sketch, 0, [m.Request(0, indices, op="clear"), m.Request(1, indices, op="set"),
                                           m.Request(2, indices, 0, tag=1)])
    check("mode set wins", responses == {(2, 1): (m.COUNTER_MAX, True)})

    try:
        sketch.update(0, indices, 10)
        check("merged delta range", False)
    except ValueError:
        pass

    sketch.halve()
    check("halving", sketch.minimum(0, indices) == m.COUNTER_MAX >> 1 and sketch.mode[0][1])


def test_hysteresis():
    stored = False
    trace = []
    for minimum in (0, 511, 512, 1023, 1024, 1023, 600, 512, 511, 1000, 1024):
        stored = m.hysteresis(stored, minimum, 1024, 512)
        trace.append(int(stored))
    check("hysteresis", trace == [0, 0, 0, 0, 1, 1, 1, 1, 0, 0, 1])


def test_controller(rng):
    controller = m.ThresholdController({"WINDOW": 4, "ON_BASE": 1024, "ON_FLOOR": 64, "ON_STEP": 256,
                                        "OFF_THRESHOLD": 512, "RATIO": 128})
    seen = []
    for _ in range(4):
        for _ in range(4):
            controller.clock(cookies=2, completions=0)
        seen.append(controller.value())
    check("controller lowers to off plus one", seen == [768, 513, 513, 513])

    for _ in range(8):
        controller.clock(cookies=0, completions=0)
    check("controller raises toward base", controller.value() == 1024)

    for _ in range(2000):
        registers = {name: rng.getrandbits(16) for name in ("ON_BASE", "ON_FLOOR", "ON_STEP", "OFF_THRESHOLD")}
        registers["RATIO"] = rng.getrandbits(9)
        registers["WINDOW"] = rng.choice((0, 1, 3))
        controller = m.ThresholdController(registers)
        for _ in range(20):
            if rng.random() < 0.1:
                controller.registers["OFF_THRESHOLD"] = rng.getrandbits(16)
            controller.clock(cookies=rng.getrandbits(3), completions=rng.getrandbits(2))
            if controller.value() < min(controller.registers["OFF_THRESHOLD"] + 1, m.COUNTER_MAX):
                check("controller never below off plus one", False)
                return


def main():
    rng = random.Random(0x5FA)
    test_siphash()
    test_mss()
    test_cookie(rng)
    test_forgery(rng)
    test_saturation()
    test_hysteresis()
    test_controller(rng)
    print("MODEL FAIL" if failures else "MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
