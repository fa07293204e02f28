"""Register access"""

from .protocol import MAX_OPERATIONS, OK, READ, WRITE, Bridge, operation_error
from .registers import RegisterMap


class Board:
    def __init__(self, host, port, timeout=0.5, retries=5, log=None, registers=None):
        self.registers = registers or RegisterMap()
        self.bridge = Bridge(host, port, timeout, retries, log)

    def close(self):
        self.bridge.close()

    def address(self, name, channel=None):
        return self.registers.address(name, channel)

    def _target(self, target):
        if isinstance(target, tuple):
            return self.address(*target)
        if isinstance(target, str):
            return self.address(target)
        return target

    def run(self, operations, check=True):
        """Run operations as (code, target, data) in one request and return the read data"""
        resolved = [(code, self._target(target), data) for code, target, data in operations]
        entries = self.bridge.transact(resolved)
        if check:
            for (code, address, _), (status, _) in zip(resolved, entries):
                if status != OK:
                    raise operation_error(status, address, self.registers.label(address), code == WRITE)
        return [data for status, data in entries]

    def read(self, target):
        return self.run([(READ, target, 0)])[0]

    def write(self, target, value):
        self.run([(WRITE, target, value)])

    def read_many(self, targets, prefix=()):
        """Read every target, in requests of up to 64 operations that each start with the prefix writes"""
        values = {}
        targets = list(targets)
        room = MAX_OPERATIONS - len(prefix)
        for start in range(0, len(targets), room):
            chunk = targets[start:start + room]
            operations = [(WRITE, target, value) for target, value in prefix]
            operations += [(READ, target, 0) for target in chunk]
            data = self.run(operations)[len(prefix):]
            for target, value in zip(chunk, data):
                values[self._target(target)] = value
        return values

    def read_names(self, *names):
        values = self.run([(READ, name, 0) for name in names])
        return dict(zip(names, values))
