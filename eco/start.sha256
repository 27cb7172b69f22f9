3f311739fbc16d6acdcffefc8178fc8056ab2d7f9c4386299f4b883acecb85ba  final.def
