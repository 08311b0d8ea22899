import sys

import odb

WALKERS = ("u_walk.u_walker_a/", "u_walk.u_walker_b/")


def flop(master):
    return master.isSequential()


def main(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    cells = dict.fromkeys(WALKERS, 0)
    flops = dict.fromkeys(WALKERS, 0)
    for inst in block.getInsts():
        name = inst.getName()
        for prefix in WALKERS:
            if name.startswith(prefix):
                cells[prefix] += 1
                flops[prefix] += flop(inst.getMaster())

    failed = False
    for prefix in WALKERS:
        print(f"{prefix.rstrip('/')}: {cells[prefix]} cells, {flops[prefix]} flops")
        if flops[prefix] == 0:
            print(f"FAIL {prefix.rstrip('/')} has no flops of its own")
            failed = True

    # a merged copy shows up as a walker short of flops
    first, second = (flops[prefix] for prefix in WALKERS)
    if first != second:
        print(f"FAIL the walkers hold {first} and {second} flops")
        failed = True

    print("walkers FAIL" if failed else "walkers PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
