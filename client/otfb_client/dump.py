"""Capture dumps"""

from .registers import POSTMORTEM_WORDS, SNAPSHOT_WORDS

SNAPSHOT_RECORD = list(range(0xC000, 0xC00A)) + [0x8004, 0x1002]
SNAPSHOT_WINDOW = range(0xC800, 0xC800 + 2 * SNAPSHOT_WORDS)
POSTMORTEM_RECORD = list(range(0x8000, 0x8008))
POSTMORTEM_WINDOW = range(0x9000, 0x9000 + 2 * POSTMORTEM_WORDS)


class CaptureError(Exception):
    pass


def read_capture(board, store, channel, log=print):
    """Registers of one store's dump for one channel, read while it stays frozen"""
    if store == "snapshot":
        status, record, window = "SNAPSHOT_STATUS", SNAPSHOT_RECORD, SNAPSHOT_WINDOW
    else:
        status, record, window = "CAPTURE_STATUS", POSTMORTEM_RECORD, POSTMORTEM_WINDOW
    if not board.read(status) & 1:
        raise CaptureError(f"the {store} store is not frozen ({status} reads 0), so its window cannot be read")

    # every request writes CAPTURE_CHANNEL first, so a repeat after a reset reads the same channel
    prefix = [("CAPTURE_CHANNEL", channel)]
    values = board.read_many(record, prefix)
    log(f"dump: {store} record of channel {channel} read, reading {len(window)} window registers")
    values.update(board.read_many(window, prefix))
    again = board.read_many(record, prefix)
    changed = [address for address in record if again[address] != values[address]]
    if changed:
        raise CaptureError(f"the {store} record changed while it was read (0x{changed[0]:04X}), "
                           f"so the words may mix two captures")
    return values


def write_dump(path, values, title):
    with open(path, "w", encoding="ascii") as handle:
        handle.write(f"# {title}\n")
        for address in sorted(values):
            handle.write(f"0x{address:04X} 0x{values[address]:08X}\n")
