"""Writes a copy of a GDS file whose library and structure dates are zero.

The flow's GDS writer stamps the library (BGNLIB) and every structure
(BGNSTR) with the time of the run, so two runs that draw the same layout
give different files. Zero dates are what KLayout itself writes when its
option gds2_write_timestamps is off. Every other byte is copied as it is.

usage: python3 flow/gds_dates.py IN.gds OUT.gds
"""
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_RECORD_LENGTH = 4 + 12 * 2

if len(sys.argv) != 3:
    sys.exit(__doc__)
in_file, out_file = sys.argv[1:]
with open(in_file, "rb") as handle:
    data = bytearray(handle.read())

offset = 0
dated = 0
ended = False
while offset < len(data):
    if offset + 4 > len(data):
        sys.exit(f"{in_file}: a record header is cut off at byte {offset}")
    length, kind = struct.unpack_from(">HB", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"{in_file}: record of type 0x{kind:02x} at byte {offset} has length {length}, "
                 f"which does not fit the file's {len(data)} bytes")
    if kind in (BGNLIB, BGNSTR):
        if length != DATE_RECORD_LENGTH:
            sys.exit(f"{in_file}: record of type 0x{kind:02x} at byte {offset} has length {length}, "
                     f"not {DATE_RECORD_LENGTH}")
        data[offset + 4:offset + length] = bytes(length - 4)
        dated += 1
    offset += length
    if kind == ENDLIB:
        ended = True
        break
if not ended:
    sys.exit(f"{in_file}: no ENDLIB record")
if dated == 0:
    sys.exit(f"{in_file}: no BGNLIB or BGNSTR record")

# The rest after ENDLIB is padding, which is copied too.
temporary = out_file + ".tmp"
with open(temporary, "wb") as handle:
    handle.write(data)
os.replace(temporary, out_file)
print(f"{out_file}: dates of {dated} records set to zero, {len(data)} bytes")
