# ----------------------------------------------------------------------
# layout_digest_gds_shape.sh   Released GDS with one coordinate changed
# ----------------------------------------------------------------------
# expect: gds digest differs
python3 - "$2" <<'PYTHON'
import struct, sys
path = sys.argv[1]
data = bytearray(open(path, 'rb').read())
position = 0
while position < len(data):
    length, kind = struct.unpack('>HH', data[position:position + 4])
    if kind == 0x1003:
        x = struct.unpack('>i', data[position + 4:position + 8])[0]
        data[position + 4:position + 8] = struct.pack('>i', x + 10)
        break
    position += length
else:
    sys.exit('no XY record')
open(path, 'wb').write(data)
PYTHON
