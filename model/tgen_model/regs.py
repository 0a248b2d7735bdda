"""Register addresses used by the host script.

Every offset lives in REGISTERS so that a change in the units' register files
is made here only. Unit numbers are fixed by the register bus map.
"""

UNIT_GLOBAL = 0x00
UNIT_MEM = 0x01
UNIT_GATE = (0x02, 0x03)
UNIT_TX_PORT = (0x04, 0x05, 0x06, 0x07)
UNIT_RX_PORT = (0x08, 0x09, 0x0A, 0x0B)
UNIT_TX_COMMON = 0x0C
UNIT_FLASH = 0x0D

# name: (unit, offset, per-index stride). The stride is used where one unit
# holds a copy per port or channel (mem rings and counters).
REGISTERS = {
    "global.id": (UNIT_GLOBAL, 0x0000, 0),
    "global.version": (UNIT_GLOBAL, 0x0004, 0),
    "global.scratch": (UNIT_GLOBAL, 0x0008, 0),
    "global.soft_reset": (UNIT_GLOBAL, 0x000C, 0),
    "global.domain_status": (UNIT_GLOBAL, 0x0010, 0),
    "global.bridge_errors": (UNIT_GLOBAL, 0x0014, 0),
    "global.packets_in": (UNIT_GLOBAL, 0x0020, 0),
    "global.packets_out": (UNIT_GLOBAL, 0x0024, 0),

    "mem.replay_base": (UNIT_MEM, 0x0000, 0x10),
    "mem.replay_size": (UNIT_MEM, 0x0004, 0x10),
    "mem.replay_write": (UNIT_MEM, 0x0008, 0x10),
    "mem.replay_read": (UNIT_MEM, 0x000C, 0x10),
    "mem.capture_base": (UNIT_MEM, 0x0040, 0x10),
    "mem.capture_size": (UNIT_MEM, 0x0044, 0x10),
    "mem.capture_write": (UNIT_MEM, 0x0048, 0x10),
    "mem.capture_read": (UNIT_MEM, 0x004C, 0x10),
    "mem.fill_blocks": (UNIT_MEM, 0x0080, 4),
    "mem.fill_errors": (UNIT_MEM, 0x0088, 4),
    "mem.status": (UNIT_MEM, 0x0090, 0),
    "mem.credits": (UNIT_MEM, 0x0094, 0),
    "mem.capture_dropped": (UNIT_MEM, 0x00A0, 4),

    "gate.timeout": (None, 0x0000, 0),
    "gate.read_ahead": (None, 0x0004, 0),
    "gate.opened": (None, 0x0008, 0),
    "gate.timed_out": (None, 0x000C, 0),
    "gate.evicted": (None, 0x0010, 0),
    "gate.superseded": (None, 0x0014, 0),
    "gate.discarded": (None, 0x0018, 0),
    "gate.free_slots": (None, 0x0024, 0),
    "gate.read_ahead_count": (None, 0x0028, 0),
    "gate.status": (None, 0x002C, 0),

    "tx.control": (None, 0x0000, 0),
    "tx.vlan_tci": (None, 0x0004, 0),
    "tx.dst_mac_low": (None, 0x0008, 0),
    "tx.dst_mac_high": (None, 0x000C, 0),
    "tx.src_mac_low": (None, 0x0010, 0),
    "tx.src_mac_high": (None, 0x0014, 0),
    "tx.status": (None, 0x0018, 0),
    "tx.frames": (None, 0x0020, 0),
    "tx.discarded": (None, 0x0024, 0),

    "rx.client_port_base": (None, 0x0000, 0),
    "rx.status": (None, 0x0004, 0),
    "rx.frames": (None, 0x0040, 0),

    "txc.control": (UNIT_TX_COMMON, 0x0000, 0),
    "txc.start_low": (UNIT_TX_COMMON, 0x0004, 0),
    "txc.start_high": (UNIT_TX_COMMON, 0x0008, 0),
    "txc.timestamp_low": (UNIT_TX_COMMON, 0x000C, 0),
    "txc.timestamp_high": (UNIT_TX_COMMON, 0x0010, 0),
}

GLOBAL_ID = 0x5447454E

MEM_SESSION_RUNNING = 1 << 9

CONTROL_ARM = 1 << 0
CONTROL_STOP = 1 << 1
TX_ENABLE = 1 << 0
TX_VLAN = 1 << 1

# Replay starts when the timestamp reaches the start time. The host arms with
# the start time far ahead, fills the rings, and then clears the start time's
# high word. That write sets run, and the testbench measures the case's cable
# and rxstop windows from it.
START_HELD = 0xFFFF
RUN_REGISTER = "txc.start_high"

SOFT_RESET_BITS = {"tx": 1 << 0, "mem": 1 << 1, "gate": 1 << 2,
                   "rx0": 1 << 3, "rx1": 1 << 4, "rx2": 1 << 5, "rx3": 1 << 6}

# Units whose number depends on a pair or port index
_INDEXED_UNITS = {"gate": UNIT_GATE, "tx": UNIT_TX_PORT, "rx": UNIT_RX_PORT}


def address(name, index=0):
    unit, offset, stride = REGISTERS[name]
    if unit is None:
        unit = _INDEXED_UNITS[name.split(".")[0]][index]
    else:
        offset += stride * index
    return unit << 16 | offset


def mac_words(mac):
    """Splits a 6-byte MAC into the high (first two wire bytes) and low register words."""
    mac = bytes(mac)
    return mac[0] << 8 | mac[1], int.from_bytes(mac[2:6], "big")
