"""Table of the sweep bench's logs: the worst lengthening by lookups and the slower pace."""

import re
import sys
from collections import defaultdict

CASE = re.compile(r"^case (\d+) (\w+) ")
ROUND = re.compile(r"^random (\d+) rate (\d+) seed (\d+) round (\d+) length (\d+) extra (-?\d+) takes (\d+)")
BASE = re.compile(r"^base (\d+) .* round (\d+) ")


def fields(line):
    return {key: int(value) for key, value in re.findall(r"(\w+) (-?\d+)", line)}


def main(paths):
    base = {}
    single = defaultdict(int)
    directed = defaultdict(lambda: [0, 0, 0.0, 0])
    random_rounds = defaultdict(int)
    random_slow = defaultdict(set)
    random_seeds = defaultdict(set)
    for path in paths:
        for line in open(path):
            if match := BASE.match(line):
                base[int(match[1])] = int(match[2])
            elif match := CASE.match(line):
                interval, kind = int(match[1]), match[2]
                values = fields(line[len(match[0]):])
                row = directed[interval]
                row[0] += 1
                row[3] = max(row[3], values["round"])
                if values["growth256"] > 0:
                    row[1] += 1
                elif values["takes"]:
                    row[2] = max(row[2], values["extra_round"] / values["takes"])
                if kind == "single" and values["growth256"] <= 0:
                    single[interval] = max(single[interval], values["extra_round"])
            elif match := ROUND.match(line):
                interval, rate, seed, index, length, extra, takes = map(int, match.groups())
                random_rounds[interval, rate] = max(random_rounds[interval, rate], length)
                random_seeds[interval, rate].add(seed)
                if takes == 0 and extra > 0:
                    random_slow[interval, rate].add(seed)
    if not base:
        sys.exit("no base line in the logs")
    print(f"{'interval':>8} {'round':>6} {'one lookup':>10} {'per lookup':>10} {'slow cases':>12} {'longest':>8}"
          "  random 2 / 5 / 20 %: longest round, seeds left slow")
    for interval in sorted(base):
        count, slow, per_lookup, longest = directed[interval]
        randoms = [f"{random_rounds[interval, rate]} {len(random_slow[interval, rate])}/"
                   f"{len(random_seeds[interval, rate])}" for rate in (2, 5, 20)]
        print(f"{interval:>8} {base[interval]:>6} {single[interval]:>10} {per_lookup:>10.2f} "
              f"{slow:>5} of {count:<5} {longest:>8}  {' | '.join(randoms)}")


if __name__ == "__main__":
    main(sys.argv[1:])
