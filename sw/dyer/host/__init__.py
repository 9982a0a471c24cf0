# ---------------------------------------------------------------------------
# __init__.py : host library for the table load and records
# ---------------------------------------------------------------------------

from .image import Image, ImageError, load_time_ns, register_writes
from .messages import (AlertRecord, CapturedFrame, EventRecord, ReadData, StreamError,
                       capture_message, capture_read_messages, counter_read_messages,
                       counters_from_replies, decode_host_stream, encode_writes, hints_text,
                       parse_device_stream, read_message, write_message)

__all__ = [
    "AlertRecord", "CapturedFrame", "EventRecord", "Image", "ImageError", "ReadData", "StreamError",
    "capture_message", "capture_read_messages", "counter_read_messages", "counters_from_replies", "decode_host_stream", "encode_writes", "hints_text", "load_stream", "load_time_ns",
    "parse_device_stream", "read_message", "register_writes", "write_message",
]


def load_stream(image, swap=True):
    """Host-to-device bytes that load a table image and, by default, swap to it."""
    return encode_writes(register_writes(image, swap=swap))
