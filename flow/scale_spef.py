"""Write a copy of a SPEF file with every capacitance scaled by one factor.

The signoff command reads its slow corner with the nominal extraction's
capacitance times 1.12 and its fast corner times 0.88, so the ECO stage
times the routed top on copies scaled by those factors.

usage: python3 flow/scale_spef.py IN OUT FACTOR
"""
import sys


def scale(source, target, factor):
    in_cap = False
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"unparsed net line: {line.strip()}")
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise SystemExit(f"unparsed capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        raise SystemExit(f"{source} holds no net")
    print(f"scale_spef: {nets} nets of {source}, capacitance times {factor}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
