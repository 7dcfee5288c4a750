# ==============================================================================
# wirelib.py
# Router patches of a routed net's wire
# ==============================================================================
import odb

from checklib import CannotRun

# Raw wire opcodes: a point's x and y, a patch and its three operands
OPCODE_X, OPCODE_Y, OPCODE_RECT, OPCODE_OPERAND = 4, 5, 14, 11


def wire_patches(wire):
    """[(layer name, rect)] of the router's patches, which the path iterator
    passes by. Corners count from the point before, which the raw x and y
    entries carry; each patch's layer comes from the decoder, in order."""
    entries = [(wire.getOpcode(i) & 0x1F, wire.getData(i)) for i in range(wire.length())]
    x = y = None
    corners = []
    index = 0
    while index < len(entries):
        opcode, value = entries[index]
        if opcode == OPCODE_X:
            x = value
        elif opcode == OPCODE_Y:
            y = value
        elif opcode == OPCODE_RECT:
            operands = entries[index + 1:index + 4]
            if len(operands) != 3 or any(code != OPCODE_OPERAND for code, _ in operands) or x is None or y is None:
                raise CannotRun(f"patch of {wire.getNet().getName()} at entry {index} could not be read")
            dx1, (_, dy1), (_, dx2), (_, dy2) = value, *operands
            corners.append((x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
            index += 3
        index += 1
    if not corners:
        return []
    layers = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            layers.append(decoder.getLayer().getName())
    if len(layers) != len(corners):
        raise CannotRun(f"{wire.getNet().getName()}: {len(corners)} patches in the raw data, "
                        f"{len(layers)} from the decoder")
    return list(zip(layers, corners))
