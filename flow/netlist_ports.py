"""Driver and users of every single-bit net in a nextpnr JSON netlist."""


def drivers_and_users(cells):
    drivers, users = {}, {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if len(bits) != 1 or not isinstance(bits[0], int):
                continue
            if directions.get(port) == "output":
                drivers[bits[0]] = (cell_name, port)
            elif directions.get(port) == "input":
                users.setdefault(bits[0], []).append((cell_name, port))
    return drivers, users
