#!/usr/bin/env python3
"""TAG_OFFSET from test switches"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "client"))

from otfb_client.tag_offset import procedure


def main():
    parser = argparse.ArgumentParser(description="TAG_OFFSET from snapshot dumps of test switches")
    parser.add_argument("dumps", nargs="+", help="one dump per test switch")
    parser.add_argument("--settled", action="store_true",
                        help="the lock has settled since the last relabel, so take no lock correction")
    parser.add_argument("--single", action="store_true",
                        help="accept switches of one |dh| and one direction (no check of the probe path)")
    args = parser.parse_args()
    status, _ = procedure(args.dumps, args.settled, args.single)
    return status


if __name__ == "__main__":
    sys.exit(main())
