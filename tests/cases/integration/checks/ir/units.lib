library (units) {
  nom_voltage : 0.7;
}
