"""Proof that every scan flop of the libraries ignores D while SE is 1."""
import gzip
import itertools
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def evaluate(expression, values):
    text = expression
    for name, value in values.items():
        text = re.sub(r"\b%s\b" % name, "1" if value else "0", text)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if re.search(r"[A-Za-z_]\w*", text.replace("not", "").replace("and", "").replace("or", "")):
        raise ValueError("unknown name in next_state: %s" % expression)
    return bool(eval(text, {"__builtins__": {}}))


def check(path):
    # The shift SDC's exclusion of the scan flops' D pins rests on this.
    failures = 0
    cells = 0
    for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", read(path)):
        name = match.group(1)
        body = read_body(path, match.end())
        if "pin (SE)" not in body or "ff (" not in body:
            continue
        next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body).group(1)
        cells += 1
        for si in (False, True):
            results = {evaluate(next_state, {"D": d, "SE": True, "SI": si}) for d in (False, True)}
            if len(results) != 1:
                print("FAIL %s %s: with SE = 1 and SI = %d the next state depends on D (%s)"
                      % (path, name, si, next_state))
                failures += 1
    if cells == 0:
        print("FAIL %s: no scan flop found" % path)
        failures += 1
    elif failures == 0:
        print("%s: %d scan flops, next state independent of D with SE = 1" % (path, cells))
    return failures


_cache = {}


def read_body(path, start):
    text = _cache.setdefault(path, read(path))
    depth = 1
    index = start
    while depth:
        character = text[index]
        depth += character == "{"
        depth -= character == "}"
        index += 1
    return text[start:index]


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_scan_mux.py LIBERTY...")
    total = sum(check(path) for path in sys.argv[1:])
    print("check_scan_mux: %s" % ("PASS" if total == 0 else "FAIL"))
    sys.exit(1 if total else 0)
