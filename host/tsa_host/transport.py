# ============================================================================
# transport.py : byte transport base class and its errors
# ============================================================================


class TransportError(Exception):
    pass


class DeviceNotFound(TransportError):
    pass


class LinkClosed(TransportError):
    pass


class EndOfStream(TransportError):
    pass


class Transport:
    def write(self, data: bytes) -> None:
        raise NotImplementedError

    def read(self, limit: int, timeout: float) -> bytes:
        raise NotImplementedError

    def device_time(self) -> float:
        raise NotImplementedError

    def close(self) -> None:
        pass
