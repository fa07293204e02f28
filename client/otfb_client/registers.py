"""Register table"""

import os
from dataclasses import dataclass

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "registers.tsv")
HEADER = ["address", "name", "access", "count", "stride"]

POSTMORTEM_WORDS = 6144
SNAPSHOT_WORDS = 1024


class RegisterError(Exception):
    pass


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: str
    count: int
    stride: int

    def at(self, channel=None):
        if self.count == 1:
            if channel not in (None, 0):
                raise RegisterError(f"{self.name} has no channel {channel}")
            return self.address
        if channel is None:
            raise RegisterError(f"{self.name} needs a channel, 0 to {self.count - 1}")
        if not 0 <= channel < self.count:
            raise RegisterError(f"channel {channel} of {self.name} outside 0 to {self.count - 1}")
        return self.address + channel * self.stride


class RegisterMap:
    def __init__(self, path=TABLE):
        self.path = path
        self.by_name = {}
        self.by_address = {}
        self._load()

    def _load(self):
        try:
            lines = open(self.path, encoding="utf-8").read().splitlines()
        except OSError as error:
            raise RegisterError(f"{self.path}: cannot read: {error}")
        rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
        if not rows or rows[0][1].split("\t") != HEADER:
            raise RegisterError(f"{self.path}: header must be {' '.join(HEADER)}")
        for number, line in rows[1:]:
            fields = line.split("\t")
            if len(fields) != 5:
                raise RegisterError(f"{self.path}:{number}: {len(fields)} fields, not 5")
            address, name, access, count, stride = fields
            try:
                register = Register(int(address, 16), name, access, int(count), int(stride, 16))
            except ValueError:
                raise RegisterError(f"{self.path}:{number}: unparsed row '{line}'")
            if access not in ("R", "W", "RW") or register.count not in (1, 8, POSTMORTEM_WORDS, SNAPSHOT_WORDS):
                raise RegisterError(f"{self.path}:{number}: bad access or count in '{line}'")
            if name in self.by_name:
                raise RegisterError(f"{self.path}:{number}: {name} given twice")
            self.by_name[name] = register
            for channel in range(register.count):
                address = register.address + channel * register.stride
                if address in self.by_address:
                    raise RegisterError(f"{self.path}:{number}: address 0x{address:04X} given twice")
                self.by_address[address] = (register, channel if register.count > 1 else None)

    def __getitem__(self, name):
        return self.by_name[name]

    def address(self, name, channel=None):
        if name not in self.by_name:
            raise RegisterError(f"no register named {name}")
        return self.by_name[name].at(channel)

    def resolve(self, text, channel=None):
        """Address and label of a name or a hexadecimal or decimal address"""
        name = text.upper()
        if name in self.by_name:
            address = self.address(name, channel)
            return address, self.label(address)
        try:
            address = int(text, 0)
        except ValueError:
            raise RegisterError(f"'{text}' is neither a register name nor an address")
        if not 0 <= address <= 0xFFFF:
            raise RegisterError(f"address {text} outside 0x0000 to 0xFFFF")
        if channel is not None:
            raise RegisterError("--channel goes with a register name, not an address")
        return address, self.label(address)

    def label(self, address):
        if address in self.by_address:
            register, channel = self.by_address[address]
            return register.name if channel is None else f"{register.name}[{channel}]"
        return f"0x{address:04X}"

    def access(self, address):
        entry = self.by_address.get(address)
        return entry[0].access if entry else None
