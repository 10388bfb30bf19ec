from . import crc, ecc, engines, merge, order, packet, remark, tables
from .engines import Result, dest_probe, flow_probe, walk
from .merge import Decision
from .packet import Context, parse
from .slice import Slice
from .tables import Tables
