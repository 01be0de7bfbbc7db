# ============================================================================
# __main__.py : command line of the reference model
# ============================================================================

import argparse

from . import hag_hash, hag_queue


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("table", nargs="*", help="ranks, queue or xor (default: ranks and queue)")
    parser.add_argument("--cycles", type=int, default=100_000, help="cycles per queue run")
    options = parser.parse_args()
    tables = options.table or ["ranks", "queue"]

    # argparse rejects an empty list when choices are given, so check here
    unknown = set(tables) - {"ranks", "queue", "xor"}
    if unknown:
        parser.error(f"unknown table {', '.join(sorted(unknown))}")

    if "ranks" in tables:
        print(hag_hash.format_rank_table(hag_hash.field_ranks("key"),
                                         "Field ranks, key rotated before hashing (as built)"))
        print()
        print(hag_hash.format_rank_table(hag_hash.field_ranks("output"),
                                         "Field ranks, CRC output rotated instead (rejected)"))
        print()

    if "queue" in tables:
        print(hag_queue.format_rate_table(hag_queue.rate_table(cycles=options.cycles)))
        print()

    if "xor" in tables:
        print(hag_hash.format_xor_network())


if __name__ == "__main__":
    main()
