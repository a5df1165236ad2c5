PATCHES = {}


def apply(name):
    return PATCHES[name]()
