library (level_ss) {
}
